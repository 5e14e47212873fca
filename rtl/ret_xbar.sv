// Return crossbar
module ret_xbar
  import iwan_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS = ENTRY_BITS - BANK_BITS,
  localparam int NUM_BITS = ENTRY_BITS + WRAP_BITS
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // link beats
  input  logic [NUM_CORES-1:0]                 link_valid,
  input  logic [NUM_CORES-1:0][RET_BITS-1:0]   link_data,
  output logic [NUM_CORES-1:0]                 link_pop,

  // ring positions for the wrap and allocation checks
  input  logic [NUM_BITS-1:0]                  reclaim,
  input  logic [NUM_BITS-1:0]                  alloc_next,

  // pair buses towards the banks
  input  logic [NUM_BANKS-1:0][1:0]            bank_count,
  output logic [3:0][ENTRY_BITS-1:0]           bus_entry,
  output logic [3:0][WRAP_BITS-1:0]            bus_wrap,
  output logic [3:0][COLOR_BITS-1:0]           bus_color,
  output logic [3:0]                           bus_early,
  output logic [NUM_BANKS-1:0][3:0]            bank_grant,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   grant_row,
  output logic [NUM_BANKS-1:0]                 bank_request,
  output logic [3:0]                           tag_drop,
  output logic [3:0]                           wrap_drop,
  output logic                                 busy
);

  localparam int NUM_BUSES = 4;

  logic [NUM_BUSES-1:0]                 bus_valid;
  logic [NUM_BUSES-1:0]                 bus_ok;
  logic [NUM_BUSES-1:0]                 bus_reused;
  logic [NUM_BUSES-1:0]                 bus_parity;
  logic [NUM_BUSES-1:0]                 prefer_high;
  logic [NUM_BUSES-1:0][NUM_BUSES-1:0]  ahead;
  logic [NUM_BUSES-1:0]                 bus_taken;
  logic [NUM_BUSES-1:0]                 bus_free;
  logic [NUM_BUSES-1:0]                 pick_high;
  logic [NUM_BUSES-1:0]                 load;
  logic [NUM_CORES-1:0]                 link_parity;
  logic [NUM_CORES-1:0]                 link_wrap_ok;
  logic [NUM_CORES-1:0]                 link_early;
  logic [NUM_CORES-1:0]                 link_early_seen;
  logic [NUM_BUSES-1:0]                 load_early;
  logic [NUM_BITS-1:0]                  allocated;
  logic [NUM_BUSES-1:0]                 load_parity;
  logic [NUM_BUSES-1:0]                 load_wrap_ok;
  logic [NUM_BUSES-1:0]                 bus_wrap_ok;
  logic [NUM_BUSES-1:0][RET_BITS-1:0]   load_data;
  logic [NUM_BANKS-1:0][NUM_BUSES-1:0]  request;
  logic [NUM_BANKS-1:0]                 room;
  logic                                 busy_next;
  logic [NUM_BUSES-1:0]                 valid_next;
  logic [NUM_BUSES-1:0]                 ok_next;
  logic [NUM_BUSES-1:0]                 reused_next;
  logic [NUM_BUSES-1:0][ENTRY_BITS-1:0] entry_next;
  logic [NUM_BUSES-1:0][NUM_BUSES-1:0]  ahead_next;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   row_next;

  // the bus that a bank grants, if it has room: the first requester in the rotation
  function automatic logic [NUM_BUSES-1:0] winner(input logic [NUM_BUSES-1:0] valid,
                                                  input logic [NUM_BUSES-1:0] ok,
                                                  input logic [NUM_BUSES-1:0] reused,
                                                  input logic [NUM_BUSES-1:0][ENTRY_BITS-1:0] entry,
                                                  input logic [NUM_BUSES-1:0][NUM_BUSES-1:0] order,
                                                  input int bank);
    logic [NUM_BUSES-1:0] asking;
    logic [NUM_BUSES-1:0] first;
    for (int j = 0; j < NUM_BUSES; j++) begin
      asking[j] = valid[j] & ok[j] & ~reused[j] & (entry[j][BANK_BITS-1:0] == BANK_BITS'(bank));
    end
    for (int j = 0; j < NUM_BUSES; j++) begin
      first[j] = asking[j] & ~|(asking & order[j]);
    end
    return first;
  endfunction

  // pick link k or k+4 for each bus, alternating when both wait
  always_comb begin
    for (int j = 0; j < NUM_BUSES; j++) begin
      bus_free[j] = ~bus_valid[j] | bus_taken[j];
      pick_high[j] = link_valid[j + NUM_BUSES] & (~link_valid[j] | prefer_high[j]);
      load[j] = bus_free[j] & (link_valid[j] | link_valid[j + NUM_BUSES]);
      link_pop[j] = bus_free[j] & link_valid[j] & ~pick_high[j];
      link_pop[j + NUM_BUSES] = bus_free[j] & pick_high[j];
      load_data[j] = pick_high[j] ? link_data[j + NUM_BUSES] : link_data[j];
    end
  end

  // Check parity and the expected wrap at every link, so that the pick only
  // selects the two results and the checks take the whole of R1.
  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      logic [ENTRY_BITS-1:0] entry;
      logic [WRAP_BITS-1:0]  wrap;
      logic [WRAP_BITS-1:0]  expected;
      entry = link_data[k][COLOR_BITS +: ENTRY_BITS];
      wrap = link_data[k][COLOR_BITS + ENTRY_BITS +: WRAP_BITS];
      expected = reclaim[NUM_BITS-1:ENTRY_BITS] + WRAP_BITS'(entry < reclaim[ENTRY_BITS-1:0]);
      link_parity[k] = ^link_data[k][RET_BITS-1:COLOR_BITS];
      link_wrap_ok[k] = (wrap == expected);
    end
    for (int j = 0; j < NUM_BUSES; j++) begin
      load_parity[j] = pick_high[j] ? link_parity[j + NUM_BUSES] : link_parity[j];
      load_wrap_ok[j] = pick_high[j] ? link_wrap_ok[j + NUM_BUSES] : link_wrap_ok[j];
    end
  end

  // Mark a beat taken before its quad was allocated
  // A beat is judged in its first cycle in the link register, against the allocations up to the cycle in
  // which it was taken. An allocation made while the beat waits carries the wrap that its tag names, so
  // neither the wrap check nor the ready bit that the bank samples later can tell it apart. The mark rides
  // with the beat, and the bank drops the beat when it takes it.
  assign allocated = alloc_next - reclaim;

  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      logic [NUM_BITS-1:0] offset;
      offset = link_data[k][COLOR_BITS +: NUM_BITS] - reclaim;
      link_early[k] = link_early_seen[k] | (offset >= allocated);
    end
    for (int j = 0; j < NUM_BUSES; j++) begin
      load_early[j] = pick_high[j] ? link_early[j + NUM_BUSES] : link_early[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_early_seen <= '0;
    end else begin
      link_early_seen <= link_valid & ~link_pop & link_early;
    end
  end

  // Check the wrap again in every cycle in which a beat waits in its bus
  // register. The entry can be allocated again while the beat waits, and the
  // bank samples the ready bit only when it takes the beat. An allocation
  // that has cleared that ready bit was admitted two cycles before at the
  // latest, with the reclaim pointer already past the beat's own allocation,
  // so the check of the cycle before fails first.
  always_comb begin
    for (int j = 0; j < NUM_BUSES; j++) begin
      logic [WRAP_BITS-1:0] expected;
      expected = reclaim[NUM_BITS-1:ENTRY_BITS] + WRAP_BITS'(bus_entry[j] < reclaim[ENTRY_BITS-1:0]);
      bus_wrap_ok[j] = (bus_wrap[j] == expected);
    end
  end

  // grant each bank one bus, rotating the priority
  // ahead[j] marks the buses that go before bus j, kept in flops so that a
  // grant is two gates after the requests.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      room[b] = (bank_count[b] != 2'd2);
      for (int j = 0; j < NUM_BUSES; j++) begin
        request[b][j] = bus_valid[j] & bus_ok[j] & ~bus_reused[j] & (bus_entry[j][BANK_BITS-1:0] == BANK_BITS'(b));
      end
      bank_request[b] = |request[b];
      bank_grant[b] = winner(bus_valid, bus_ok, bus_reused, bus_entry, ahead, b) & {NUM_BUSES{room[b]}};
    end
    for (int j = 0; j < NUM_BUSES; j++) begin
      tag_drop[j] = bus_valid[j] & bus_parity[j];
      wrap_drop[j] = bus_valid[j] & ~bus_parity[j] & (~bus_ok[j] | bus_reused[j]);
      bus_taken[j] = tag_drop[j] | wrap_drop[j];
      for (int b = 0; b < NUM_BANKS; b++) begin
        bus_taken[j] = bus_taken[j] | bank_grant[b][j];
      end
    end
  end

  // next state of the bus registers
  always_comb begin
    for (int j = 0; j < NUM_BUSES; j++) begin
      valid_next[j] = ~rst & (bus_free[j] ? load[j] : bus_valid[j]);
      ok_next[j] = load[j] ? (~load_parity[j] & load_wrap_ok[j]) : bus_ok[j];
      // Mark a waiting beat whose wrap no longer matches in a register of
      // its own, so that synthesis does not share one compare between the
      // link check and this one behind the load select.
      reused_next[j] = ~load[j] & (bus_reused[j] | ~bus_wrap_ok[j]);
      entry_next[j] = load[j] ? load_data[j][COLOR_BITS +: ENTRY_BITS] : bus_entry[j];
      for (int i = 0; i < NUM_BUSES; i++) begin
        if (rst) begin
          ahead_next[j][i] = (i < j);
        end else if (|bus_valid) begin
          ahead_next[j][i] = ahead[(j + NUM_BUSES - 1) % NUM_BUSES][(i + NUM_BUSES - 1) % NUM_BUSES];
        end else begin
          ahead_next[j][i] = ahead[j][i];
        end
      end
    end
  end

  // Register the row of the bus that each bank will take in the next cycle,
  // from the next state of the buses. The bank then looks up one ready bit
  // from this register instead of one for each bus, and the grant stays off
  // the lookup's address.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_BUSES-1:0] next_grant;
      next_grant = winner(valid_next, ok_next, reused_next, entry_next, ahead_next, b);
      row_next[b] = '0;
      for (int j = 0; j < NUM_BUSES; j++) begin
        if (next_grant[j]) begin
          row_next[b] = row_next[b] | entry_next[j][ENTRY_BITS-1:BANK_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_row <= row_next;
  end

  // load the bus registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_BUSES; j++) begin
      if (load[j]) begin
        bus_entry[j] <= load_data[j][COLOR_BITS +: ENTRY_BITS];
        bus_wrap[j] <= load_data[j][COLOR_BITS + ENTRY_BITS +: WRAP_BITS];
        bus_color[j] <= load_data[j][COLOR_BITS-1:0];
        bus_early[j] <= load_early[j];
        bus_parity[j] <= load_parity[j];
        bus_ok[j] <= ok_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_reused <= reused_next;
  end

  always_ff @(posedge clk) begin
    bus_valid <= valid_next;
    ahead <= ahead_next;
    if (rst) begin
      prefer_high <= '0;
    end else begin
      for (int j = 0; j < NUM_BUSES; j++) begin
        if (link_valid[j] && link_valid[j + NUM_BUSES] && bus_free[j]) begin
          prefer_high[j] <= ~pick_high[j];
        end
      end
    end
  end

  // register the bus part of the return clock request
  always_comb begin
    busy_next = 1'b0;
    for (int j = 0; j < NUM_BUSES; j++) begin
      busy_next = busy_next | load[j] | (bus_valid[j] & ~bus_taken[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
