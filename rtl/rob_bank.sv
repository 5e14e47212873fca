// Reorder buffer bank
module rob_bank
  import iwan_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS = ENTRY_BITS - BANK_BITS,
  localparam int ROWS = NUM_ENTRIES / NUM_BANKS
) (
  input  logic                             clk,
  input  logic                             rst,
  output logic                             active,

  // return buses and this bank's grants
  input  logic [3:0][COLOR_BITS-1:0]       bus_color,
  input  logic [3:0]                       bus_early,
  input  logic [3:0]                       grant,
  input  logic [ROW_BITS-1:0]              grant_row,
  input  logic                             request,
  output logic [1:0]                       count,
  output logic [1:0]                       set_full,

  // ready bits of this bank's entries
  input  logic [ROWS-1:0]                  ready_row,
  output logic                             set_valid,
  output logic                             set_write,
  output logic [ROW_BITS-1:0]              set_row,
  output logic                             drop,

  // retire read, or the ready set of a timed-out head
  input  logic                             read_valid,
  input  logic                             timeout_valid,
  input  logic [ROW_BITS-1:0]              read_row,
  output logic [COLOR_BITS-1:0]            read_data
);

  localparam int SETS = ROWS / 256;
  localparam int SLICES = 4 * SETS;
  localparam int SLICE_BITS = COLOR_BITS / 4;

  // row to macro set and macro address
  // At two sets the row's low bit picks the set, so consecutive rows of a
  // bank alternate between the sets and a write mostly finds its set free.
  function automatic logic row_set(input logic [ROW_BITS-1:0] row);
    return (SETS == 2) ? row[0] : 1'b0;
  endfunction

  function automatic logic [7:0] row_addr(input logic [ROW_BITS-1:0] row);
    return (SETS == 2) ? row[ROW_BITS-1:1] : row[7:0];
  endfunction

  // write queue of two entries, drained in any order
  logic [1:0]            entry_valid;
  logic                  full_before;
  logic [1:0]            entry_stale;
  logic [ROW_BITS-1:0]   entry_row [2];
  logic [COLOR_BITS-1:0] entry_color [2];
  logic                  first;

  logic                  push;
  logic                  push_slot;
  logic [ROW_BITS-1:0]   push_row;
  logic [COLOR_BITS-1:0] push_color;
  logic                  push_stale;
  logic                  oldest;
  logic [1:0]            candidate;
  logic                  pick;
  logic                  act;
  logic                  write;
  logic [1:0]            pop;
  logic [ROW_BITS-1:0]   write_row;
  logic [COLOR_BITS-1:0] write_color;
  logic                  read_set;
  logic [SETS-1:0]       set_read;
  logic [SETS-1:0]       set_write_en;
  logic [SLICE_BITS-1:0] slice_data [SLICES];
  logic [SETS-1:0]       data_set;

  // take the granted bus, whose row the crossbar registered a cycle ahead
  always_comb begin
    push = |grant;
    push_row = grant_row;
    push_color = '0;
    for (int j = 0; j < 4; j++) begin
      if (grant[j]) begin
        push_color = push_color | bus_color[j];
      end
    end
    push_slot = entry_valid[0];
  end

  // Sample the ready bit as the entry enters the queue, and after that
  // watch this bank's own sets, which are the only ones for its entries.
  // A stale entry was taken before its quad was allocated, or has been
  // written, retired or allocated again since the return check, so it is
  // dropped and never reaches the macro.
  assign push_stale = ready_row[grant_row] | (set_valid & (set_row == grant_row)) | (|(grant & bus_early));

  // drain the oldest entry that can leave: a stale one is dropped, a
  // live one is written when its set is not being read
  assign read_set = row_set(read_row);
  assign oldest = (&entry_valid) ? first : entry_valid[1];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      candidate[i] = entry_valid[i] & (entry_stale[i] | (~timeout_valid & ~(read_valid & (row_set(entry_row[i]) == read_set))));
    end
    pick = candidate[oldest] ? oldest : ~oldest;
    act = |candidate;
    write = act & ~entry_stale[pick];
    drop = act & entry_stale[pick];
    pop = {2{act}} & {pick, ~pick};
    write_row = entry_row[pick];
    write_color = entry_color[pick];
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_row[push_slot] <= push_row;
      entry_color[push_slot] <= push_color;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      full_before <= 1'b0;
      entry_stale <= '0;
      first <= 1'b0;
    end else begin
      full_before <= &entry_valid;
      for (int i = 0; i < 2; i++) begin
        if (pop[i]) begin
          entry_valid[i] <= 1'b0;
        end
        entry_stale[i] <= entry_stale[i] | (set_valid & (set_row == entry_row[i]));
      end
      if (push) begin
        entry_valid[push_slot] <= 1'b1;
        entry_stale[push_slot] <= push_stale;
        first <= (entry_valid[~push_slot] & ~pop[~push_slot]) ? ~push_slot : push_slot;
      end
    end
  end

  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  // A queue that has been full for two cycles holds back reads only of a set
  // that both entries wait for, so one entry drains in the cycle after and
  // reads of the other set go on. Holding on the first full cycle already
  // would cost output slots, because full queues come and go at 2 quads a
  // cycle when returns arrive out of order.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      set_full[t] = full_before & (&entry_valid) & (row_set(entry_row[0]) == 1'(t)) & (row_set(entry_row[1]) == 1'(t));
    end
  end

  // mark the written entry, or the timed-out head, ready
  assign set_valid = write | timeout_valid;
  assign set_write = write;
  assign set_row = timeout_valid ? read_row : write_row;

  // drive each set's macros: the read takes its set, the write the other
  always_comb begin
    for (int t = 0; t < SETS; t++) begin
      set_read[t] = read_valid & (read_set == 1'(t));
      set_write_en[t] = write & (row_set(write_row) == 1'(t));
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sram_color u_color (
      .clk   (clk),
      .ce    (set_read[s / 4] | set_write_en[s / 4]),
      .we    (set_write_en[s / 4]),
      .addr  (set_read[s / 4] ? row_addr(read_row) : row_addr(write_row)),
      .wdata (write_color[(s % 4) * SLICE_BITS +: SLICE_BITS]),
      .rdata (slice_data[s])
    );
  end

  // select the set that was read
  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_set <= set_read;
    end
  end

  always_comb begin
    read_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (data_set[s / 4]) begin
        read_data[(s % 4) * SLICE_BITS +: SLICE_BITS] = read_data[(s % 4) * SLICE_BITS +: SLICE_BITS] | slice_data[s];
      end
    end
  end

  assign active = rst | request | (|entry_valid) | read_valid | timeout_valid;

  // a write never leaves for an entry whose ready bit was seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && write) begin
      assert (!ready_row[write_row]);
    end
    if (checks_on && !rst && push) begin
      assert (!(&entry_valid));
    end
    // with both entries free to leave, the one queued first goes
    if (checks_on && !rst && (&candidate)) begin
      assert (pick == first);
    end
  end

endmodule
