// Reorder scoreboard
module scoreboard
  import iwan_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int ROW_BITS = ENTRY_BITS - BANK_BITS,
  localparam int NUM_BITS = ENTRY_BITS + WRAP_BITS,
  localparam int SLOT_BITS = $clog2(NUM_SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst,
  output logic                                active,

  // configuration
  input  logic [15:0]                         cfg_head_timeout,

  // allocations, one cycle after the allocator decided them
  input  logic                                al_valid,
  input  logic [1:0]                          al_count,
  input  logic [1:0]                          al_old,
  input  logic                                al_open,
  input  logic [SLOT_BITS-1:0]                al_slot,
  input  logic [NUM_BITS-1:0]                 al_base,
  output logic [NUM_SLOTS-1:0]                slot_busy,
  output logic [NUM_BITS-1:0]                 reclaim,

  // ready bits and bank writes
  input  logic [NUM_BANKS-1:0]                set_valid,
  input  logic [NUM_BANKS-1:0]                set_write,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]  set_row,
  output logic [NUM_ENTRIES-1:0]              ready,

  // write queue occupancy
  input  logic [7:0]                          color_full,
  input  logic [7:0]                          pos_full,

  // retire requests
  output logic                                rq_valid0,
  output logic                                rq_valid1,
  output logic                                rq_timeout0,
  output logic [ENTRY_BITS-1:0]               rq_entry0,
  output logic [ENTRY_BITS-1:0]               rq_entry1,
  input  logic                                retire_room,

  // status events and registers
  input  logic [3:0]                          ev_tag_error,
  input  logic [3:0]                          ev_wrap_drop,
  input  logic [NUM_BANKS-1:0]                ev_bank_drop,
  input  logic [2:0]                          clr_sticky,
  input  logic [2:0]                          clr_count,
  output logic [2:0]                          stat_sticky,
  output logic [15:0]                         stat_tag_error_count,
  output logic [15:0]                         stat_drop_count,
  output logic [15:0]                         stat_timeout_count,
  output logic [11:0]                         stat_entries,
  output logic [3:0]                          stat_slots
);

  localparam int LEN_BITS = ENTRY_BITS + 1;
  localparam int WINDOW = 4;
  localparam int ROWS = NUM_ENTRIES / NUM_BANKS;

  // ready bit of an entry or a bank write to it in this cycle
  function automatic logic written(input logic [ENTRY_BITS-1:0] entry,
                                   input logic [NUM_BANKS-1:0] valid,
                                   input logic [NUM_BANKS-1:0][ROW_BITS-1:0] row);
    logic [BANK_BITS-1:0] bank;
    bank = entry[BANK_BITS-1:0];
    return valid[bank] & (row[bank] == entry[ENTRY_BITS-1:BANK_BITS]);
  endfunction

  // tile slots
  logic [NUM_SLOTS-1:0]  busy;
  logic [SLOT_BITS-1:0]  open_slot;
  logic [NUM_BITS-1:0]   head [NUM_SLOTS];
  logic [LEN_BITS-1:0]   len [NUM_SLOTS];
  logic [WINDOW-1:0]     flag [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  older [NUM_SLOTS];
  logic [15:0]           wait_count [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  timed_out;

  // flag refill for the slots that advanced in the last cycle
  logic                  refill_a_valid;
  logic [SLOT_BITS-1:0]  refill_a_slot;
  logic [ENTRY_BITS-2:0] refill_a_even;
  logic [ENTRY_BITS-2:0] refill_a_odd;
  logic                  refill_a_swap;
  logic                  refill_c_valid;
  logic [SLOT_BITS-1:0]  refill_c_slot;
  logic [ENTRY_BITS-1:0] refill_c3_entry;
  logic                  refill_a2;
  logic                  refill_a3;
  logic                  refill_c3;
  logic [NUM_ENTRIES/2-1:0] ready_even;
  logic [NUM_ENTRIES/2-1:0] ready_odd;
  logic                  refill_even;
  logic                  refill_odd;

  // retire room and allocation end
  logic                   credit_ok;
  logic [NUM_BITS-1:0]    alloc_end;

  // per-cycle slot terms
  logic [WINDOW-1:0]     in_range [NUM_SLOTS];
  logic [WINDOW-1:0]     hit [NUM_SLOTS];
  logic [WINDOW-1:0]     window [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  flag0;
  logic [NUM_SLOTS-1:0]  flag1;
  logic [NUM_SLOTS-1:0]  hit0;
  logic [7:0]            blocked;
  logic [NUM_SLOTS-1:0]  blocked0;
  logic [NUM_SLOTS-1:0]  blocked1;
  logic [NUM_SLOTS-1:0]  same_bank [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  cand0;
  logic [NUM_SLOTS-1:0]  cand1;
  logic [NUM_SLOTS-1:0]  pick_a;
  logic [NUM_SLOTS-1:0]  pick_c;
  logic [NUM_SLOTS-1:0]  pick_c_for [NUM_SLOTS];
  logic [LEN_BITS-1:0]   len_add [NUM_SLOTS];
  logic [ENTRY_BITS-1:0] entry_plus [NUM_SLOTS][6];
  logic [ENTRY_BITS-1:0] rq_entry1_next;
  logic [ENTRY_BITS-1:0] refill_c3_next;
  logic [NUM_SLOTS-1:0]  oldest_busy;
  logic                  issue;
  logic                  pair_a;
  logic                  lane1_other;
  logic                  timeout_a;
  logic                  late_a;
  logic [1:0]            adv [NUM_SLOTS];
  logic [1:0]            add [NUM_SLOTS];
  logic [NUM_BITS-1:0]   head_plus1 [NUM_SLOTS];
  logic [NUM_BITS-1:0]   head_plus2 [NUM_SLOTS];
  logic [NUM_BITS-1:0]   head_a;
  logic [ENTRY_BITS-1:0] refill_a2_next;
  logic [ENTRY_BITS-1:0] refill_a3_next;
  logic [SLOT_BITS-1:0]  slot_a;
  logic [SLOT_BITS-1:0]  slot_c;
  logic [NUM_BITS-1:0]   reclaim_next;
  logic [NUM_SLOTS-1:0]  freeing;
  logic [NUM_SLOTS-1:0]  waiting;
  logic                  moved;

  // ready array terms
  logic [ROWS-1:0]        set_hot [NUM_BANKS];
  logic [NUM_ENTRIES-1:0] set_entry;
  logic [NUM_ENTRIES-1:0] alloc_hot;
  logic [NUM_ENTRIES-1:0] clear_entry;

  // status terms
  logic [3:0]           tag_error_seen;
  logic [3:0]           wrap_drop_seen;
  logic [NUM_BANKS-1:0] bank_drop_seen;
  logic                 late_write_seen;
  logic [2:0]  tag_events;
  logic [4:0]  drop_events;
  logic        timeout_event;
  logic [2:0]  sticky;
  logic [15:0] tag_error_count;
  logic [15:0] drop_count;
  logic [15:0] timeout_count;

  assign credit_ok = retire_room;
  assign slot_busy = busy;

  // select the refill ready bits from registered addresses
  // Lane 0 refills two neighbouring entries, one even and one odd, so each
  // comes from a select over its half of the array and the two results swap
  // when head+2 is odd.
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES / 2; i++) begin
      ready_even[i] = ready[2 * i];
      ready_odd[i] = ready[2 * i + 1];
    end
  end

  assign refill_even = ready_even[refill_a_even];
  assign refill_odd = ready_odd[refill_a_odd];
  assign refill_a2 = refill_a_swap ? refill_odd : refill_even;
  assign refill_a3 = refill_a_swap ? refill_even : refill_odd;
  assign refill_c3 = ready[refill_c3_entry];

  // build each slot's ready window
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int j = 0; j < WINDOW; j++) begin
        in_range[s][j] = (len[s] > LEN_BITS'(j));
        hit[s][j] = written(head[s][ENTRY_BITS-1:0] + ENTRY_BITS'(j), set_valid, set_row) & in_range[s][j];
      end
    end
  end

  // positions 2 and 3 of last cycle's advancing slots come from the selects
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      window[s] = flag[s];
      if (refill_a_valid && (refill_a_slot == SLOT_BITS'(s))) begin
        window[s][2] = refill_a2 & in_range[s][2];
        window[s][3] = refill_a3 & in_range[s][3];
      end
      if (refill_c_valid && (refill_c_slot == SLOT_BITS'(s))) begin
        window[s][3] = refill_c3 & in_range[s][3];
      end
      window[s] = window[s] | hit[s];
      flag0[s] = flag[s][0];
      flag1[s] = flag[s][1];
      hit0[s] = hit[s][0];
    end
  end

  // block retirement into a bank or position queue that is full
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      blocked[i] = color_full[i] | pos_full[i];
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      blocked0[s] = blocked[head[s][2:0]];
      blocked1[s] = blocked[head[s][2:0] + 3'd1];
      for (int i = 0; i < NUM_SLOTS; i++) begin
        same_bank[s][i] = (head[s][BANK_BITS-1:0] == head[i][BANK_BITS-1:0]);
      end
    end
  end

  // choose lane 0: the oldest slot whose head is ready or timed out
  // A timeout, once decided, stands until the head retires with coverage 0.
  // A bank write that reached the head in the cycle of the decision or later
  // has set its ready bit, and it is counted as a dropped return when the
  // head retires. Its color is never read, because a timed-out head is not
  // read from its bank, and the banks' write path never sees the decision.
  always_comb begin
    cand0 = busy & (flag0 | timed_out) & ~blocked0 & {NUM_SLOTS{credit_ok}};
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pick_a[s] = cand0[s];
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (cand0[i] && older[i][s]) begin
          pick_a[s] = 1'b0;
        end
      end
    end
    issue = |pick_a;
    pair_a = |(pick_a & flag1 & ~blocked1);
    timeout_a = |(pick_a & timed_out);
    late_a = |(pick_a & timed_out & (flag0 | hit0));
  end

  // choose lane 1 from another slot whose ready head lies in another bank
  // Pick it for every possible lane 0 slot at once, so that only a
  // select follows the lane 0 choice.
  always_comb begin
    cand1 = busy & flag0 & ~timed_out & ~blocked0 & {NUM_SLOTS{credit_ok}};
    for (int a = 0; a < NUM_SLOTS; a++) begin
      logic [NUM_SLOTS-1:0] other;
      other = cand1 & ~same_bank[a];
      for (int s = 0; s < NUM_SLOTS; s++) begin
        pick_c_for[a][s] = other[s];
        for (int i = 0; i < NUM_SLOTS; i++) begin
          if (other[i] && older[i][s]) begin
            pick_c_for[a][s] = 1'b0;
          end
        end
      end
    end
    pick_c = '0;
    for (int a = 0; a < NUM_SLOTS; a++) begin
      if (pick_a[a]) begin
        pick_c = pick_c | pick_c_for[a];
      end
    end
    pick_c = pick_c & {NUM_SLOTS{~pair_a}};
    lane1_other = |pick_c;
  end

  // advance amounts and allocation adds
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      adv[s] = 2'd0;
      if (pick_a[s]) begin
        adv[s] = pair_a ? 2'd2 : 2'd1;
      end
      if (pick_c[s]) begin
        adv[s] = 2'd1;
      end
      add[s] = 2'd0;
      if (al_valid && (open_slot == SLOT_BITS'(s))) begin
        add[s] = al_old;
      end
    end
  end

  // heads of the chosen slots and the next refill addresses, from sums
  // made before the choice
  always_comb begin
    head_a = '0;
    slot_a = '0;
    slot_c = '0;
    refill_a2_next = '0;
    refill_a3_next = '0;
    refill_c3_next = '0;
    rq_entry1_next = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      head_plus1[s] = head[s] + NUM_BITS'(1);
      head_plus2[s] = head[s] + NUM_BITS'(2);
      for (int j = 0; j < 6; j++) begin
        entry_plus[s][j] = head[s][ENTRY_BITS-1:0] + ENTRY_BITS'(j);
      end
      len_add[s] = len[s] + LEN_BITS'(add[s]);
      if (pick_a[s]) begin
        head_a = head_a | head[s];
        slot_a = slot_a | SLOT_BITS'(s);
        refill_a2_next = refill_a2_next | (pair_a ? entry_plus[s][4] : entry_plus[s][3]);
        refill_a3_next = refill_a3_next | (pair_a ? entry_plus[s][5] : entry_plus[s][4]);
        rq_entry1_next = rq_entry1_next | (pair_a ? entry_plus[s][1] : '0);
      end
      if (pick_c[s]) begin
        slot_c = slot_c | SLOT_BITS'(s);
        refill_c3_next = refill_c3_next | entry_plus[s][4];
        rq_entry1_next = rq_entry1_next | entry_plus[s][0];
      end
    end
  end

  // reclaim the ring from the oldest busy slot's head, else up to the allocation end
  always_comb begin
    reclaim_next = alloc_end;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      oldest_busy[s] = busy[s];
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (busy[i] && older[i][s]) begin
          oldest_busy[s] = 1'b0;
        end
      end
    end
    if (|busy) begin
      reclaim_next = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (oldest_busy[s]) begin
          reclaim_next = reclaim_next | head[s];
        end
      end
    end
  end

  // free slots that have drained, the open one included
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      freeing[s] = busy[s] & (len[s] == '0);
      waiting[s] = busy[s] & (len[s] != '0) & ~flag0[s] & ~timed_out[s] & (cfg_head_timeout != 16'd0);
    end
  end

  // update tile slots
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      open_slot <= '0;
      timed_out <= '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        len[s] <= '0;
        flag[s] <= '0;
        wait_count[s] <= '0;
        older[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (adv[s] == 2'd2) begin
          head[s] <= head_plus2[s];
        end else if (adv[s] == 2'd1) begin
          head[s] <= head_plus1[s];
        end
        if (adv[s] == 2'd2) begin
          len[s] <= len_add[s] - LEN_BITS'(2);
        end else if (adv[s] == 2'd1) begin
          len[s] <= len_add[s] - LEN_BITS'(1);
        end else begin
          len[s] <= len_add[s];
        end
        if (adv[s] == 2'd2) begin
          flag[s] <= {2'b00, window[s][3:2]};
        end else if (adv[s] == 2'd1) begin
          flag[s] <= {1'b0, window[s][3:1]};
        end else begin
          flag[s] <= window[s];
        end
        if (adv[s] != 2'd0) begin
          wait_count[s] <= '0;
          timed_out[s] <= 1'b0;
        end else if (waiting[s]) begin
          wait_count[s] <= wait_count[s] + 16'd1;
          timed_out[s] <= (wait_count[s] + 16'd1 >= cfg_head_timeout);
        end
        if (freeing[s]) begin
          busy[s] <= 1'b0;
        end
      end
      if (al_valid && (al_old != 2'd0)) begin
        busy[open_slot] <= 1'b1;
      end
      if (al_valid && al_open) begin
        open_slot <= al_slot;
        busy[al_slot] <= 1'b1;
        head[al_slot] <= al_base + NUM_BITS'(al_old);
        len[al_slot] <= LEN_BITS'(al_count - al_old);
        flag[al_slot] <= '0;
        wait_count[al_slot] <= '0;
        timed_out[al_slot] <= 1'b0;
        for (int i = 0; i < NUM_SLOTS; i++) begin
          older[al_slot][i] <= 1'b0;
          older[i][al_slot] <= (i != int'(al_slot));
        end
      end
    end
  end

  // register the retire request and the refill addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid0 <= 1'b0;
      rq_valid1 <= 1'b0;
      refill_a_valid <= 1'b0;
      refill_c_valid <= 1'b0;
    end else begin
      rq_valid0 <= issue;
      rq_valid1 <= pair_a | lane1_other;
      refill_a_valid <= issue;
      refill_c_valid <= lane1_other;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rq_entry0 <= head_a[ENTRY_BITS-1:0];
      rq_timeout0 <= timeout_a;
      rq_entry1 <= rq_entry1_next;
      refill_a_slot <= slot_a;
      // the even one of head+2 and head+3 is pair (head+3)/2, the odd one pair (head+2)/2
      refill_a_even <= refill_a3_next[ENTRY_BITS-1:1];
      refill_a_odd <= refill_a2_next[ENTRY_BITS-1:1];
      refill_a_swap <= refill_a2_next[0];
    end
    if (lane1_other) begin
      refill_c_slot <= slot_c;
      refill_c3_entry <= refill_c3_next;
    end
  end

  // track the ring
  // The reclaim point can move only after a head, a slot or the allocation
  // end has changed, which moved records for the clock request.
  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim <= '0;
      alloc_end <= '0;
      moved <= 1'b0;
    end else begin
      reclaim <= reclaim_next;
      moved <= issue | (|freeing) | al_valid;
      if (al_valid) begin
        alloc_end <= al_base + NUM_BITS'(al_count);
      end
    end
  end

  // decode bank writes and allocations into the ready array
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      set_hot[b] = (ROWS'(1) << set_row[b]) & {ROWS{set_valid[b]}};
    end
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      set_entry[e] = set_hot[e % NUM_BANKS][e / NUM_BANKS];
    end
    alloc_hot = (NUM_ENTRIES'(1) << al_base[ENTRY_BITS-1:0]) & {NUM_ENTRIES{al_valid}};
    clear_entry = (alloc_hot & {NUM_ENTRIES{al_count != 2'd0}}) | ({alloc_hot[NUM_ENTRIES-2:0], alloc_hot[NUM_ENTRIES-1]} & {NUM_ENTRIES{al_count == 2'd2}});
  end

  // keep ready bits; one means written, retired or never allocated
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '1;
    end else begin
      ready <= (ready | set_entry) & ~clear_entry;
    end
  end

  // register status events before counting them
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error_seen <= '0;
      wrap_drop_seen <= '0;
      bank_drop_seen <= '0;
      late_write_seen <= '0;
    end else begin
      tag_error_seen <= ev_tag_error;
      wrap_drop_seen <= ev_wrap_drop;
      bank_drop_seen <= ev_bank_drop;
      late_write_seen <= issue & late_a;
    end
  end

  // count status events
  always_comb begin
    tag_events = '0;
    drop_events = '0;
    for (int j = 0; j < 4; j++) begin
      tag_events = tag_events + 3'(tag_error_seen[j]);
    end
    for (int j = 0; j < 4; j++) begin
      drop_events = drop_events + 5'(wrap_drop_seen[j]);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      drop_events = drop_events + 5'(bank_drop_seen[b]);
    end
    drop_events = drop_events + 5'(late_write_seen);
    timeout_event = rq_valid0 & rq_timeout0;
  end

  // update sticky bits and saturating counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
      tag_error_count <= '0;
      drop_count <= '0;
      timeout_count <= '0;
    end else begin
      sticky[0] <= (sticky[0] & ~clr_sticky[0]) | (tag_events != '0);
      sticky[1] <= (sticky[1] & ~clr_sticky[1]) | (drop_events != '0);
      sticky[2] <= (sticky[2] & ~clr_sticky[2]) | timeout_event;
      tag_error_count <= saturate(clr_count[0] ? 16'd0 : tag_error_count, 5'(tag_events));
      drop_count <= saturate(clr_count[1] ? 16'd0 : drop_count, drop_events);
      timeout_count <= saturate(clr_count[2] ? 16'd0 : timeout_count, 5'(timeout_event));
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [4:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  assign stat_sticky = sticky;
  assign stat_tag_error_count = tag_error_count;
  assign stat_drop_count = drop_count;
  assign stat_timeout_count = timeout_count;
  assign stat_entries = 12'(alloc_end - reclaim);
  always_comb begin
    stat_slots = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      stat_slots = stat_slots + 4'(busy[s]);
    end
  end

  // request the clock while any state can change
  always_comb begin
    active = rst | al_valid | (|ev_tag_error) | (|ev_wrap_drop);
    active = active | (|tag_error_seen) | (|wrap_drop_seen) | (|bank_drop_seen) | late_write_seen;
    active = active | (|clr_sticky) | (|clr_count) | rq_valid0 | refill_a_valid | refill_c_valid;
    active = active | (|freeing) | moved;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      active = active | (busy[s] & (len[s] != '0));
    end
  end

  // start checking once the core reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // DR1: the oldest slot with a ready head is never passed over
  always_ff @(posedge clk) begin
    if (checks_on && !rst && (|(oldest_busy & flag0 & ~blocked0)) && credit_ok) begin
      assert (|(pick_a & oldest_busy));
    end
    // lane 0 takes one slot, so its refill entries are neighbours
    if (checks_on && !rst && issue) begin
      assert ($onehot(pick_a));
    end
  end

  // heads stay inside their slots and flags match the ready bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (checks_on && !rst) begin
        assert (LEN_BITS'(adv[s]) <= len[s]);
      end
      if (checks_on && !rst && busy[s]) begin
        assert (flag[s][0] == (ready[head[s][ENTRY_BITS-1:0]] & in_range[s][0]));
        assert (flag[s][1] == (ready[head[s][ENTRY_BITS-1:0] + ENTRY_BITS'(1)] & in_range[s][1]));
      end
    end
  end

  // A write that leaves a bank queue sets the ready bit only of an entry that
  // is still allocated, not ready and not retiring by timeout in this cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [ENTRY_BITS-1:0] entry;
      logic [ENTRY_BITS-1:0] offset;
      entry = {set_row[b], BANK_BITS'(b)};
      offset = entry - reclaim[ENTRY_BITS-1:0];
      if (checks_on && !rst && set_write[b]) begin
        assert (!ready[entry]);
        assert (12'(offset) < 12'(alloc_end - reclaim));
        assert (!(rq_valid0 && rq_timeout0 && (rq_entry0 == entry)));
      end
    end
  end

endmodule
