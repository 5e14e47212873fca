// Warp dispatch and credits
module dispatch
  import iwan_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_always,
  input  logic                                 rst,

  // oldest closed warp from the packer
  input  logic                                 warp_valid,
  input  logic [3:0]                           warp_count,
  input  logic [WARP_QUADS-1:0][QUAD_BITS-1:0] warp_quad,
  input  logic [WARP_QUADS-1:0][TAG_BITS-1:0]  warp_tag,
  output logic                                 warp_pop,

  // credit pulses and settings
  input  logic [NUM_CORES-1:0]                 core_credit,
  input  logic [4*NUM_CORES-1:0]               cfg_credits,
  input  logic                                 throttle,

  // broadcast bus to the dispatch links
  input  logic [NUM_CORES-1:0]                 link_ready,
  input  logic [NUM_CORES-1:0]                 link_full,
  output logic [NUM_CORES-1:0]                 bus_valid,
  output logic [BEAT_BITS-1:0]                 bus_beat,

  // clock request
  output logic                                 busy
);

  logic [NUM_CORES-1:0]       credit_pulse;
  logic [NUM_CORES-1:0][3:0]  credit_count;
  logic [NUM_CORES-1:0]       eligible;
  logic [NUM_CORES-1:0]       link_stalled;
  logic [NUM_CORES-1:0]       open;
  logic [NUM_CORES-1:0]       after_last;
  logic [NUM_CORES-1:0]       upper;
  logic [NUM_CORES-1:0]       candidates;
  logic [NUM_CORES-1:0]       grant;
  logic                       below;
  logic [2:0]                 grant_index;
  logic [2:0]                 last_index;
  logic                       active;
  logic [1:0]                 beat_index;
  logic                       main_full;
  logic [NUM_CORES-1:0]       main_target;
  logic [BEAT_BITS-1:0]       main_beat;
  logic                       skid_full;
  logic [NUM_CORES-1:0]       skid_target;
  logic [BEAT_BITS-1:0]       skid_beat;
  logic                       gap;
  logic                       skid_link_full;
  logic                       main_link_full;
  logic                       pass;
  logic                       offer_skid;
  logic                       bus_take;
  logic                       main_free;
  logic                       issue;
  logic                       load;
  logic [1:0]                 beat_now;
  logic                       beat_final;
  logic                       beat_pair;
  logic [QUAD_BITS-1:0]       beat_quad0;
  logic [QUAD_BITS-1:0]       beat_quad1;
  logic [TAG_BITS-1:0]        beat_tag0;
  logic [TAG_BITS-1:0]        beat_tag1;

  // Register credit pulses at the port
  // These flops run on the always-on clock, so a pulse is never lost while dispatch is gated.
  always_ff @(posedge clk_always) begin
    if (rst) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= core_credit;
    end
  end

  // Mark cores with credit
  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      eligible[k] = (cfg_credits[4*k +: 4] != 4'd0) & (credit_count[k] != 4'd0);
    end
  end

  // Mark links whose core left its beat at the port
  // The flop keeps the core's ready off the core choice and the main register's reload.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_stalled <= '0;
    end else begin
      link_stalled <= link_full & ~link_ready;
    end
  end

  // Pass over a core whose beat waits in the skid register or whose link stalled in the last cycle
  // A warp to that core would put its first beat in the skid register and its second in the main register,
  // and the two would hold the bus for as long as the core stalls.
  assign open = eligible & ~(skid_target & {NUM_CORES{skid_full}}) & ~link_stalled;

  // Pick the first open core after the last grant
  // Cores above the last grant go first, then the lowest open core, which keeps the search flat.
  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      after_last[k] = 3'(k) > last_index;
    end
  end

  assign upper      = open & after_last;
  assign candidates = (|upper) ? upper : open;

  always_comb begin
    below = 1'b0;
    for (int k = 0; k < NUM_CORES; k++) begin
      grant[k] = candidates[k] & ~below;
      below    = below | candidates[k];
    end
  end

  always_comb begin
    grant_index = '0;
    for (int k = 0; k < NUM_CORES; k++) begin
      grant_index = grant_index | ({3{grant[k]}} & 3'(k));
    end
  end

  // Look up whether the links of the held beats are full
  assign skid_link_full = |(skid_target & link_full);
  assign main_link_full = |(main_target & link_full);

  // Offer the skid beat first, unless the main beat can pass it
  // The main beat passes when the skid beat's link is full and its own link is empty, both from flops.
  // That link then takes it for certain, so no core ready reaches the main register's reload.
  // A throttled transfer leaves the next cycle empty, so the bus carries at most one beat in two cycles.
  assign pass       = skid_full & main_full & skid_link_full & ~main_link_full & ~gap;
  assign offer_skid = skid_full & ~pass;
  assign bus_valid  = (offer_skid ? skid_target : (main_target & {NUM_CORES{main_full}})) & {NUM_CORES{~gap}};
  assign bus_beat   = offer_skid ? skid_beat : main_beat;
  assign bus_take   = |(bus_valid & link_ready);

  // Load the main register while it is empty or its beat leaves
  // The main beat leaves whenever the skid register is empty, because its link takes it or the skid
  // register catches it, and whenever it passes. No core ready reaches these enables.
  assign main_free = ~main_full | ~skid_full | pass;
  assign issue     = main_free & ~active & warp_valid & |open;
  assign load      = issue | (main_free & active);
  assign warp_pop  = load & beat_final;

  // Build the beat: quads 2b and 2b+1 of the warp, unused fields zero
  assign beat_now   = active ? beat_index : 2'd0;
  assign beat_pair  = {1'b0, beat_now, 1'b1} < warp_count;
  assign beat_final = {1'b0, beat_now, 1'b0} + 4'd2 >= warp_count;
  assign beat_quad0 = warp_quad[{beat_now, 1'b0}];
  assign beat_tag0  = warp_tag[{beat_now, 1'b0}];
  assign beat_quad1 = beat_pair ? warp_quad[{beat_now, 1'b1}] : '0;
  assign beat_tag1  = beat_pair ? warp_tag[{beat_now, 1'b1}] : '0;

  // Sequence the beats of one warp
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      beat_index  <= 2'd0;
      main_full   <= 1'b0;
      skid_full   <= 1'b0;
      gap         <= 1'b0;
      main_target <= '0;
      last_index  <= 3'(NUM_CORES - 1);
    end else begin
      if (load) begin
        active     <= ~beat_final;
        beat_index <= beat_now + 2'd1;
      end
      main_full <= load | (main_full & ~main_free);
      skid_full <= (skid_full | main_full) & ~(bus_take & ~pass);
      gap       <= bus_take & throttle;
      if (issue) begin
        main_target <= grant;
        last_index  <= grant_index;
      end
    end
  end

  // Hold the next beat in the main register
  always_ff @(posedge clk) begin
    if (load) begin
      main_beat <= {beat_final, beat_pair, beat_tag1, beat_tag0, beat_quad1, beat_quad0};
    end
  end

  // Copy the main beat into the skid register, in case its link does not take it
  always_ff @(posedge clk) begin
    if (main_full && !skid_full) begin
      skid_beat   <= main_beat;
      skid_target <= main_target;
    end
  end

  // Count credits: minus one per issue, plus one per pulse, a pulse at 15 ignored
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CORES; k++) begin
      if (rst) begin
        credit_count[k] <= cfg_credits[4*k +: 4];
      end else if (issue && grant[k] && !credit_pulse[k]) begin
        credit_count[k] <= credit_count[k] - 4'd1;
      end else if (credit_pulse[k] && !(issue && grant[k]) && credit_count[k] != 4'd15) begin
        credit_count[k] <= credit_count[k] + 4'd1;
      end
    end
  end

  // Request the clock for pulses, issues and beats in flight
  assign busy = |credit_pulse | (warp_valid & |eligible) | active | main_full | skid_full | gap;

  // Enable the checks once the reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk_always) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Check credits and bus spacing
  generate
    for (genvar k = 0; k < NUM_CORES; k++) begin : g_check
      assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) !(issue && grant[k]) || credit_count[k] != 4'd0);
      assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) !(issue && grant[k]) || cfg_credits[4*k +: 4] != 4'd0);
      assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0)
        !$past(!rst && credit_count[k] == 4'd15 && credit_pulse[k] && !(issue && grant[k])) || credit_count[k] == 4'd15);
      assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0)
        !$past(!rst && credit_count[k] == 4'd0 && !credit_pulse[k]) || credit_count[k] == 4'd0);
    end
  endgenerate

  assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) !$past(!rst && bus_take && throttle) || !bus_take);
  assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) $countones(bus_valid) <= 1);
  assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) !issue || warp_count != 4'd0);
  assert property (@(posedge clk_always) disable iff (!checks_on || rst !== 1'b0) !pass || (bus_take && skid_target != main_target));

endmodule
