// Reorder buffer
module reorder_buffer
  import iwan_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  // gated clocks and their requests
  input  logic                                clk_front,
  input  logic                                clk_ret,
  input  logic [NUM_BANKS-1:0]                clk_bank,
  input  logic                                clk_sb,
  input  logic                                clk_retire,
  output logic                                en_front,
  output logic                                en_ret,
  output logic [NUM_BANKS-1:0]                en_bank,
  output logic                                en_sb,
  output logic                                en_retire,
  input  logic                                rst,

  // allocation stream from the rasterizer input
  input  logic [1:0]                          in_valid,
  output logic                                in_ready,
  input  logic [QUAD_BITS-1:0]                in_quad0,
  input  logic [QUAD_BITS-1:0]                in_quad1,

  // stream to the packer
  output logic [1:0]                          pk_valid,
  input  logic                                pk_ready,
  output logic [QUAD_BITS-1:0]                pk_quad0,
  output logic [QUAD_BITS-1:0]                pk_quad1,
  output logic [TAG_BITS-1:0]                 pk_tag0,
  output logic [TAG_BITS-1:0]                 pk_tag1,

  // return links
  input  logic [NUM_CORES-1:0]                ret_valid,
  output logic [NUM_CORES-1:0]                ret_ready,
  input  logic [NUM_CORES-1:0][RET_BITS-1:0]  ret_data,

  // blend
  output logic                                blend_valid,
  input  logic                                blend_ready,
  output logic                                blend_quad1_valid,
  output logic [BLEND_BITS-1:0]               blend_quad0,
  output logic [BLEND_BITS-1:0]               blend_quad1,

  // CSR
  input  logic [15:0]                         cfg_head_timeout,
  input  logic [2:0]                          clr_sticky,
  input  logic [2:0]                          clr_count,
  output logic [2:0]                          stat_sticky,
  output logic [15:0]                         stat_tag_error_count,
  output logic [15:0]                         stat_drop_count,
  output logic [15:0]                         stat_timeout_count,
  output logic [11:0]                         stat_entries,
  output logic [3:0]                          stat_slots
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int ROW_BITS = ENTRY_BITS - BANK_BITS;
  localparam int ROWS = NUM_ENTRIES / NUM_BANKS;
  localparam int NUM_BITS = ENTRY_BITS + WRAP_BITS;
  localparam int SLOT_BITS = $clog2(NUM_SLOTS);

  // allocation to scoreboard
  logic                  al_valid;
  logic [1:0]            al_count;
  logic [1:0]            al_old;
  logic                  al_open;
  logic [SLOT_BITS-1:0]  al_slot;
  logic [NUM_BITS-1:0]   al_base;
  logic [NUM_SLOTS-1:0]  slot_busy;
  logic [NUM_BITS-1:0]   reclaim;

  // position writes and reads
  logic [7:0]                pos_push;
  logic [7:0][7:0]           pos_push_addr;
  logic [7:0][POS_BITS-1:0]  pos_push_word;
  logic [7:0][1:0]           pos_count;
  logic [7:0]                pos_full;
  logic [7:0]                pos_read;
  logic [7:0][7:0]           pos_read_addr;
  logic [7:0][POS_BITS-1:0]  pos_data;
  logic [7:0]                pos_active;
  logic                      pos_pending;

  // return path
  logic [NUM_CORES-1:0]                link_valid;
  logic [NUM_CORES-1:0][RET_BITS-1:0]  link_data;
  logic [NUM_CORES-1:0]                link_pop;
  logic                                ret_busy;
  logic [3:0]                          tag_drop;
  logic [NUM_BANKS-1:0]                bank_request;
  logic [3:0][ENTRY_BITS-1:0]          bus_entry;
  logic [3:0][WRAP_BITS-1:0]           bus_wrap;
  logic [3:0][COLOR_BITS-1:0]          bus_color;
  logic [3:0]                          bus_early;
  logic [NUM_BITS-1:0]                 alloc_next;
  logic [NUM_BANKS-1:0][3:0]           bank_grant;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]  grant_row;
  logic [3:0]                          wrap_drop;

  // banks
  logic [NUM_BANKS-1:0][1:0]             bank_count;
  logic [NUM_BANKS-1:0][1:0]             set_full;
  logic [7:0]                            color_full;
  logic [NUM_BANKS-1:0]                  color_queued;
  logic                                  sb_active;
  logic [NUM_BANKS-1:0]                  set_valid;
  logic [NUM_BANKS-1:0]                  set_write;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    set_row;
  logic [NUM_BANKS-1:0]                  bank_drop;
  logic [NUM_BANKS-1:0]                  bank_read;
  logic [NUM_BANKS-1:0]                  bank_timeout;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    bank_row;
  logic [NUM_BANKS-1:0][COLOR_BITS-1:0]  bank_data;
  logic [NUM_ENTRIES-1:0]                ready;

  // retire
  logic                  rq_valid0;
  logic                  rq_valid1;
  logic                  rq_timeout0;
  logic [ENTRY_BITS-1:0] rq_entry0;
  logic [ENTRY_BITS-1:0] rq_entry1;
  logic                  retire_room;
  logic                  retire_active;

  rob_alloc u_rob_alloc (
    .clk         (clk_front),
    .rst         (rst),
    .active      (en_front),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_quad0    (in_quad0),
    .in_quad1    (in_quad1),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_quad0    (pk_quad0),
    .pk_quad1    (pk_quad1),
    .pk_tag0     (pk_tag0),
    .pk_tag1     (pk_tag1),
    .slot_busy   (slot_busy),
    .reclaim     (reclaim),
    .alloc_next  (alloc_next),
    .al_valid    (al_valid),
    .al_count    (al_count),
    .al_old      (al_old),
    .al_open     (al_open),
    .al_slot     (al_slot),
    .al_base     (al_base),
    .pos_count   (pos_count),
    .pos_push    (pos_push),
    .pos_addr    (pos_push_addr),
    .pos_word    (pos_push_word),
    .pos_pending (pos_pending)
  );

  for (genvar k = 0; k < NUM_CORES; k++) begin : g_ret
    ret_link u_ret_link (
      .clk       (clk_ret),
      .rst       (rst),
      .in_valid  (ret_valid[k]),
      .in_ready  (ret_ready[k]),
      .in_data   (ret_data[k]),
      .out_valid (link_valid[k]),
      .out_pop   (link_pop[k]),
      .out_data  (link_data[k])
    );
  end

  ret_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ret_xbar (
    .clk            (clk_ret),
    .rst            (rst),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_pop       (link_pop),
    .reclaim        (reclaim),
    .alloc_next     (alloc_next),
    .bank_count     (bank_count),
    .bus_entry      (bus_entry),
    .bus_wrap       (bus_wrap),
    .bus_color      (bus_color),
    .bus_early      (bus_early),
    .bank_grant     (bank_grant),
    .grant_row      (grant_row),
    .bank_request   (bank_request),
    .tag_drop       (tag_drop),
    .wrap_drop      (wrap_drop),
    .busy           (ret_busy)
  );

  // Request the return clock from flops only
  // The top wakes the links from their valid inputs a cycle ahead, and the core reset holds every gate open.
  assign en_ret = (|link_valid) | ret_busy;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [ROWS-1:0] ready_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign ready_row[r] = ready[r * NUM_BANKS + b];
    end

    rob_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk           (clk_bank[b]),
      .rst           (rst),
      .active        (en_bank[b]),
      .bus_color     (bus_color),
      .bus_early     (bus_early),
      .grant         (bank_grant[b]),
      .grant_row     (grant_row[b]),
      .request       (bank_request[b]),
      .count         (bank_count[b]),
      .set_full      (set_full[b]),
      .ready_row     (ready_row),
      .set_valid     (set_valid[b]),
      .set_write     (set_write[b]),
      .set_row       (set_row[b]),
      .drop          (bank_drop[b]),
      .read_valid    (bank_read[b]),
      .timeout_valid (bank_timeout[b]),
      .read_row      (bank_row[b]),
      .read_data     (bank_data[b])
    );

    assign color_queued[b] = (bank_count[b] != 2'd0);
  end

  // index the full flags like the position macros, by entry bits [2:0]
  for (genvar i = 0; i < 8; i++) begin : g_full
    assign color_full[i] = set_full[i % NUM_BANKS][i / NUM_BANKS];
  end

  for (genvar p = 0; p < 8; p++) begin : g_pos
    logic                mem_ce;
    logic                mem_we;
    logic [7:0]          mem_addr;
    logic [POS_BITS-1:0] mem_wdata;
    logic [POS_BITS-1:0] mem_rdata;

    pos_queue u_queue (
      .clk        (clk_retire),
      .rst        (rst),
      .active     (pos_active[p]),
      .push       (pos_push[p]),
      .push_addr  (pos_push_addr[p]),
      .push_data  (pos_push_word[p]),
      .count      (pos_count[p]),
      .read_valid (pos_read[p]),
      .read_addr  (pos_read_addr[p]),
      .read_data  (pos_data[p]),
      .mem_ce     (mem_ce),
      .mem_we     (mem_we),
      .mem_addr   (mem_addr),
      .mem_wdata  (mem_wdata),
      .mem_rdata  (mem_rdata)
    );

    sram_pos u_pos (
      .clk   (clk_retire),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );

    assign pos_full[p] = (pos_count[p] == 2'd2);
  end

  scoreboard #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scoreboard (
    .clk                  (clk_sb),
    .rst                  (rst),
    .active               (sb_active),
    .cfg_head_timeout     (cfg_head_timeout),
    .al_valid             (al_valid),
    .al_count             (al_count),
    .al_old               (al_old),
    .al_open              (al_open),
    .al_slot              (al_slot),
    .al_base              (al_base),
    .slot_busy            (slot_busy),
    .reclaim              (reclaim),
    .set_valid            (set_valid),
    .set_write            (set_write),
    .set_row              (set_row),
    .ready                (ready),
    .color_full           (color_full),
    .pos_full             (pos_full),
    .rq_valid0            (rq_valid0),
    .rq_valid1            (rq_valid1),
    .rq_timeout0          (rq_timeout0),
    .rq_entry0            (rq_entry0),
    .rq_entry1            (rq_entry1),
    .retire_room          (retire_room),
    .ev_tag_error         (tag_drop),
    .ev_wrap_drop         (wrap_drop),
    .ev_bank_drop         (bank_drop),
    .clr_sticky           (clr_sticky),
    .clr_count            (clr_count),
    .stat_sticky          (stat_sticky),
    .stat_tag_error_count (stat_tag_error_count),
    .stat_drop_count      (stat_drop_count),
    .stat_timeout_count   (stat_timeout_count),
    .stat_entries         (stat_entries),
    .stat_slots           (stat_slots)
  );

  retire #(
    .NUM_BANKS (NUM_BANKS)
  ) u_retire (
    .clk               (clk_retire),
    .rst               (rst),
    .active            (retire_active),
    .rq_valid0         (rq_valid0),
    .rq_valid1         (rq_valid1),
    .rq_timeout0       (rq_timeout0),
    .rq_entry0         (rq_entry0),
    .rq_entry1         (rq_entry1),
    .room              (retire_room),
    .bank_read         (bank_read),
    .bank_timeout      (bank_timeout),
    .bank_row          (bank_row),
    .bank_data         (bank_data),
    .pos_read          (pos_read),
    .pos_addr          (pos_read_addr),
    .pos_data          (pos_data),
    .blend_valid       (blend_valid),
    .blend_ready       (blend_ready),
    .blend_quad1_valid (blend_quad1_valid),
    .blend_quad0       (blend_quad0),
    .blend_quad1       (blend_quad1)
  );

  // A queued bank write sets a ready bit or is dropped and counted, so the
  // scoreboard clock runs while any bank holds a write. This keeps the
  // ready select of the write check off the clock request.
  assign en_sb = sb_active | (|color_queued);
  // Request the retire clock from flops: a position push is announced by the
  // allocator's own register, and a position read always comes with a retire request.
  assign en_retire = retire_active | (|pos_active) | pos_pending;

  // start checking once the core reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk_ret) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // A return that a bank takes while its entry is not ready must carry the
  // wrap of that entry's current allocation. A not-ready entry is allocated,
  // so its allocation number lies within 2,048 of the reclaim pointer.
  always_ff @(posedge clk_ret) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int j = 0; j < 4; j++) begin
        logic [WRAP_BITS-1:0] current;
        current = reclaim[NUM_BITS-1:ENTRY_BITS] + WRAP_BITS'(bus_entry[j] < reclaim[ENTRY_BITS-1:0]);
        if (checks_on && !rst && bank_grant[b][j] && !ready[bus_entry[j]]) begin
          assert (bus_wrap[j] == current);
        end
        // a return that the bank will store was taken after its quad was allocated
        if (checks_on && !rst && bank_grant[b][j] && !bus_early[j] && !ready[bus_entry[j]]) begin
          assert (NUM_BITS'({bus_wrap[j], bus_entry[j]} - reclaim) < NUM_BITS'(alloc_next - reclaim));
        end
        // the row registered a cycle ahead is that of the granted bus
        if (checks_on && !rst && bank_grant[b][j]) begin
          assert (grant_row[b] == bus_entry[j][ENTRY_BITS-1:BANK_BITS]);
        end
      end
    end
  end

endmodule
