// Warp packer
module packer
  import iwan_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // quads and tags from the reorder buffer
  input  logic [1:0]                           pk_valid,
  output logic                                 pk_ready,
  input  logic [QUAD_BITS-1:0]                 pk_quad0,
  input  logic [QUAD_BITS-1:0]                 pk_quad1,
  input  logic [TAG_BITS-1:0]                  pk_tag0,
  input  logic [TAG_BITS-1:0]                  pk_tag1,

  // flush timeout in cycles
  input  logic [15:0]                          cfg_flush_timeout,

  // oldest closed warp
  output logic                                 warp_valid,
  output logic [3:0]                           warp_count,
  output logic [WARP_QUADS-1:0][QUAD_BITS-1:0] warp_quad,
  output logic [WARP_QUADS-1:0][TAG_BITS-1:0]  warp_tag,
  input  logic                                 warp_pop,

  // clock request
  output logic                                 busy
);

  localparam int NUM_WARPS = 3;

  // warp buffers, filled and read in ring order
  logic [NUM_WARPS-1:0]                                closed;
  logic [NUM_WARPS-1:0][3:0]                           count;
  logic [NUM_WARPS-1:0][WARP_QUADS-1:0][QUAD_BITS-1:0] buffer_quad;
  logic [NUM_WARPS-1:0][WARP_QUADS-1:0][TAG_BITS-1:0]  buffer_tag;
  logic [1:0]                                          fill_index;
  logic [1:0]                                          read_index;
  logic [15:0]                                         idle_cycles;
  logic                                                ready_q;

  logic [1:0]                                          fill_after;
  logic [1:0]                                          read_after;
  logic [3:0]                                          fill_count;
  logic [4:0]                                          fill_total;
  logic                                                arrive;
  logic                                                partial;
  logic                                                flush;
  logic                                                fill_done;
  logic                                                spill;
  logic [NUM_WARPS-1:0][WARP_QUADS-1:0]                write_lane0;
  logic [NUM_WARPS-1:0][WARP_QUADS-1:0]                write_lane1;

  logic [NUM_WARPS-1:0]                                closed_stay;
  logic [NUM_WARPS-1:0]                                closed_flush;
  logic [1:0]                                          fill_index_stay;
  logic                                                ready_stay;
  logic                                                ready_flush;
  logic [NUM_WARPS-1:0]                                closed_next;
  logic [NUM_WARPS-1:0][3:0]                           count_next;
  logic [1:0]                                          fill_index_next;
  logic [1:0]                                          read_index_next;
  logic                                                ready_next;

  // Step ring indices modulo three
  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Read ring entries by an index that stays below three
  // Index 3 never occurs. It selects entry 0, so that no read passes the end of the ring.
  function automatic logic ring_closed(input logic [NUM_WARPS-1:0] closed_v,
                                       input logic [1:0]           index);
    logic value;
    value = closed_v[0];
    for (int w = 1; w < NUM_WARPS; w++) begin
      if (index == w[1:0]) begin
        value = closed_v[w];
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] ring_count(input logic [NUM_WARPS-1:0][3:0] count_v,
                                            input logic [1:0]                index);
    logic [3:0] value;
    value = count_v[0];
    for (int w = 1; w < NUM_WARPS; w++) begin
      if (index == w[1:0]) begin
        value = count_v[w];
      end
    end
    return value;
  endfunction

  // Room for two quads in the fill buffer, or in the buffer after it
  function automatic logic has_room(input logic [NUM_WARPS-1:0]      closed_v,
                                    input logic [NUM_WARPS-1:0][3:0] count_v,
                                    input logic [1:0]                index);
    return ~ring_closed(closed_v, index) & ((ring_count(count_v, index) <= 4'd6) | ~ring_closed(closed_v, ring_next(index)));
  endfunction

  assign fill_after = ring_next(fill_index);
  assign read_after = ring_next(read_index);

  // Decode arrivals, spills and the flush
  // A ready packer has room for two quads, so lane 1 of a spill always finds the next buffer free.
  assign arrive     = pk_valid[0] & pk_ready;
  assign fill_count = ring_count(count, fill_index);
  assign fill_total = {1'b0, fill_count} + 5'd1 + {4'b0, pk_valid[1]};
  assign fill_done  = arrive & (fill_total >= 5'd8);
  assign spill      = arrive & (fill_total == 5'd9);
  assign partial    = ~ring_closed(closed, fill_index) & (fill_count != 4'd0);
  assign flush      = ~arrive & partial & (idle_cycles >= cfg_flush_timeout);

  // Select the slots that each lane writes
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      for (int i = 0; i < WARP_QUADS; i++) begin
        write_lane0[w][i] = arrive & (fill_index == w[1:0]) & (fill_count == i[3:0]);
        write_lane1[w][i] = arrive & pk_valid[1] & (((fill_index == w[1:0]) & (fill_count + 4'd1 == i[3:0]))
                          | ((fill_after == w[1:0]) & (i == 0) & (fill_count == 4'd7)));
      end
    end
  end

  // Compute the next buffer state without the flush
  always_comb begin
    closed_stay     = closed;
    count_next      = count;
    fill_index_stay = fill_index;
    read_index_next = read_index;
    if (warp_pop) begin
      closed_stay[read_index] = 1'b0;
      count_next[read_index]  = 4'd0;
      read_index_next         = read_after;
    end
    if (spill) begin
      count_next[fill_index] = 4'd8;
      count_next[fill_after] = 4'd1;
    end else if (arrive) begin
      count_next[fill_index] = fill_total[3:0];
    end
    if (fill_done) begin
      closed_stay[fill_index] = 1'b1;
      fill_index_stay         = fill_after;
    end
  end

  // Close the partial warp on a flush, which comes only without an arrival
  always_comb begin
    closed_flush             = closed_stay;
    closed_flush[fill_index] = 1'b1;
  end

  // Register ready for the next cycle: room for two quads
  // Both outcomes are built ahead and the flush selects one, because the timeout compare is slow.
  assign ready_stay      = has_room(closed_stay, count_next, fill_index_stay);
  assign ready_flush     = has_room(closed_flush, count_next, fill_after);
  assign ready_next      = flush ? ready_flush : ready_stay;
  assign closed_next     = flush ? closed_flush : closed_stay;
  assign fill_index_next = flush ? fill_after : fill_index_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed     <= '0;
      count      <= '0;
      fill_index <= 2'd0;
      read_index <= 2'd0;
      ready_q    <= 1'b1;
    end else begin
      closed     <= closed_next;
      count      <= count_next;
      fill_index <= fill_index_next;
      read_index <= read_index_next;
      ready_q    <= ready_next;
    end
  end

  assign pk_ready = ready_q & ~rst;

  // Count cycles without an arrival while a warp is partial
  always_ff @(posedge clk) begin
    if (rst || arrive) begin
      idle_cycles <= 16'd0;
    end else if (partial && idle_cycles != 16'hFFFF) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  // Write quads and tags into their slots
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      for (int i = 0; i < WARP_QUADS; i++) begin
        if (write_lane0[w][i]) begin
          buffer_quad[w][i] <= pk_quad0;
          buffer_tag[w][i]  <= pk_tag0;
        end else if (write_lane1[w][i]) begin
          buffer_quad[w][i] <= pk_quad1;
          buffer_tag[w][i]  <= pk_tag1;
        end
      end
    end
  end

  // Offer the oldest closed warp
  assign warp_valid = ring_closed(closed, read_index);
  assign warp_count = ring_count(count, read_index);

  always_comb begin
    warp_quad = buffer_quad[0];
    warp_tag  = buffer_tag[0];
    for (int w = 1; w < NUM_WARPS; w++) begin
      if (read_index == w[1:0]) begin
        warp_quad = buffer_quad[w];
        warp_tag  = buffer_tag[w];
      end
    end
  end

  // Request the clock for arrivals, a running flush timer and pops
  assign busy = pk_valid[0] | partial | warp_pop;

  // Enable the checks once the reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Buffer invariants
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !warp_pop || warp_valid);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !arrive || !ring_closed(closed, fill_index));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !spill || !ring_closed(closed, fill_after));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !warp_valid || (warp_count != 4'd0 && warp_count <= 4'd8));

endmodule
