// Retire stage
module retire
  import iwan_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int DEPTH = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS = ENTRY_BITS - BANK_BITS
) (
  input  logic                                 clk,
  input  logic                                 rst,
  output logic                                 active,

  // retire requests from the scoreboard
  input  logic                                 rq_valid0,
  input  logic                                 rq_valid1,
  input  logic                                 rq_timeout0,
  input  logic [ENTRY_BITS-1:0]                rq_entry0,
  input  logic [ENTRY_BITS-1:0]                rq_entry1,
  output logic                                 room,

  // color reads
  output logic [NUM_BANKS-1:0]                 bank_read,
  output logic [NUM_BANKS-1:0]                 bank_timeout,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   bank_row,
  input  logic [NUM_BANKS-1:0][COLOR_BITS-1:0] bank_data,

  // position reads
  output logic [7:0]                           pos_read,
  output logic [7:0][7:0]                      pos_addr,
  input  logic [7:0][POS_BITS-1:0]             pos_data,

  // blend
  output logic                                 blend_valid,
  input  logic                                 blend_ready,
  output logic                                 blend_quad1_valid,
  output logic [BLEND_BITS-1:0]                blend_quad0,
  output logic [BLEND_BITS-1:0]                blend_quad1
);

  localparam int QUEUE = DEPTH - 1;
  localparam int PTR_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                   read_valid;
  logic                   read_quad1;
  logic                   read_timeout;
  logic [NUM_BANKS-1:0]   color_pick0;
  logic [NUM_BANKS-1:0]   color_pick1;
  logic [7:0]             pos_pick0;
  logic [7:0]             pos_pick1;
  logic [BLEND_BITS-1:0]  join0;
  logic [BLEND_BITS-1:0]  join1;

  // output register and the queue behind it
  logic                   out_valid;
  logic                   out_lane1;
  logic [BLEND_BITS-1:0]  out_quad0;
  logic [BLEND_BITS-1:0]  out_quad1;
  logic [BLEND_BITS-1:0]  queue_quad0 [QUEUE];
  logic [BLEND_BITS-1:0]  queue_quad1 [QUEUE];
  logic [QUEUE-1:0]       queue_lane1;
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;
  logic [BLEND_BITS-1:0]  head_quad0;
  logic [BLEND_BITS-1:0]  head_quad1;
  logic                   head_lane1;
  logic [COUNT_BITS-1:0]  queued;
  logic                   pop;
  logic                   out_load;
  logic                   from_queue;
  logic                   bypass;
  logic                   enqueue;
  logic [COUNT_BITS+1:0]  pending;

  // send each lane's read to its bank and position macro
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic hit0;
      logic hit1;
      hit0 = rq_valid0 & (rq_entry0[BANK_BITS-1:0] == BANK_BITS'(b));
      hit1 = rq_valid1 & (rq_entry1[BANK_BITS-1:0] == BANK_BITS'(b));
      bank_read[b] = (hit0 & ~rq_timeout0) | hit1;
      bank_timeout[b] = hit0 & rq_timeout0;
      bank_row[b] = hit0 ? rq_entry0[ENTRY_BITS-1:BANK_BITS] : rq_entry1[ENTRY_BITS-1:BANK_BITS];
    end
    for (int p = 0; p < 8; p++) begin
      logic hit0;
      logic hit1;
      hit0 = rq_valid0 & (rq_entry0[2:0] == 3'(p));
      hit1 = rq_valid1 & (rq_entry1[2:0] == 3'(p));
      pos_read[p] = hit0 | hit1;
      pos_addr[p] = hit0 ? rq_entry0[ENTRY_BITS-1:3] : rq_entry1[ENTRY_BITS-1:3];
    end
  end

  // remember which macros answer each lane
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rq_valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_valid0) begin
      read_quad1 <= rq_valid1;
      read_timeout <= rq_timeout0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        color_pick0[b] <= ~rq_timeout0 & (rq_entry0[BANK_BITS-1:0] == BANK_BITS'(b));
        color_pick1[b] <= rq_valid1 & (rq_entry1[BANK_BITS-1:0] == BANK_BITS'(b));
      end
      for (int p = 0; p < 8; p++) begin
        pos_pick0[p] <= (rq_entry0[2:0] == 3'(p));
        pos_pick1[p] <= rq_valid1 & (rq_entry1[2:0] == 3'(p));
      end
    end
  end

  // join color and position; a timed-out quad gets coverage 0 and no color
  always_comb begin
    join0 = '0;
    join1 = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (color_pick0[b]) begin
        join0[BLEND_BITS-1:POS_BITS] = join0[BLEND_BITS-1:POS_BITS] | bank_data[b];
      end
      if (color_pick1[b]) begin
        join1[BLEND_BITS-1:POS_BITS] = join1[BLEND_BITS-1:POS_BITS] | bank_data[b];
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (pos_pick0[p]) begin
        join0[POS_BITS-1:0] = join0[POS_BITS-1:0] | pos_data[p];
      end
      if (pos_pick1[p]) begin
        join1[POS_BITS-1:0] = join1[POS_BITS-1:0] | pos_data[p];
      end
    end
    if (read_timeout) begin
      join0[3:0] = 4'd0;
    end
  end

  // Blend is driven from the output register. It reloads when it is empty
  // or taken, from the queue first and else straight from the join.
  assign pop = out_valid & blend_ready;
  assign out_load = ~out_valid | blend_ready;
  assign from_queue = out_load & (queued != '0);
  assign bypass = out_load & (queued == '0) & read_valid;
  assign enqueue = read_valid & ~bypass;

  // Select the queue head
  // The pointer never passes the last entry. Other values select entry 0, so that no read passes the end.
  always_comb begin
    head_quad0 = queue_quad0[0];
    head_quad1 = queue_quad1[0];
    head_lane1 = queue_lane1[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        head_quad0 = queue_quad0[i];
        head_quad1 = queue_quad1[i];
        head_lane1 = queue_lane1[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      out_quad0 <= head_quad0;
      out_quad1 <= head_quad1;
      out_lane1 <= head_lane1;
    end else if (bypass) begin
      out_quad0 <= join0;
      out_quad1 <= join1;
      out_lane1 <= read_quad1;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_quad0[write_ptr] <= join0;
      queue_quad1[write_ptr] <= join1;
      queue_lane1[write_ptr] <= read_quad1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      queued <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (out_load) begin
        out_valid <= from_queue | bypass;
      end
      queued <= queued + COUNT_BITS'(enqueue) - COUNT_BITS'(from_queue);
      if (enqueue) begin
        write_ptr <= (write_ptr == PTR_BITS'(QUEUE - 1)) ? '0 : write_ptr + PTR_BITS'(1);
      end
      if (from_queue) begin
        read_ptr <= (read_ptr == PTR_BITS'(QUEUE - 1)) ? '0 : read_ptr + PTR_BITS'(1);
      end
    end
  end

  assign blend_valid = out_valid & ~rst;
  assign blend_quad1_valid = out_valid & out_lane1 & ~rst;
  assign blend_quad0 = out_quad0;
  assign blend_quad1 = out_quad1;

  // grant a new retirement only if the output can hold every quad in flight
  assign pending = (COUNT_BITS+2)'(queued) + (COUNT_BITS+2)'(out_valid) + (COUNT_BITS+2)'(read_valid) + (COUNT_BITS+2)'(rq_valid0);
  assign room = (pending < (COUNT_BITS+2)'(DEPTH));

  assign active = rq_valid0 | read_valid | out_valid;

  // the queue never overflows
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && enqueue) begin
      assert (queued != COUNT_BITS'(QUEUE) || from_queue);
    end
  end

endmodule
