// Reorder ring allocation
module rob_alloc
  import iwan_pkg::*;
#(
  localparam int NUM_BITS = ENTRY_BITS + WRAP_BITS,
  localparam int SLOT_BITS = $clog2(NUM_SLOTS)
) (
  input  logic                          clk,
  input  logic                          rst,
  output logic                          active,

  // quads from the rasterizer input
  input  logic [1:0]                    in_valid,
  output logic                          in_ready,
  input  logic [QUAD_BITS-1:0]          in_quad0,
  input  logic [QUAD_BITS-1:0]          in_quad1,

  // quads and tags to the packer
  output logic [1:0]                    pk_valid,
  input  logic                          pk_ready,
  output logic [QUAD_BITS-1:0]          pk_quad0,
  output logic [QUAD_BITS-1:0]          pk_quad1,
  output logic [TAG_BITS-1:0]           pk_tag0,
  output logic [TAG_BITS-1:0]           pk_tag1,

  // ring and slot state from the scoreboard
  input  logic [NUM_SLOTS-1:0]          slot_busy,
  input  logic [NUM_BITS-1:0]           reclaim,
  output logic [NUM_BITS-1:0]           alloc_next,
  output logic                          al_valid,
  output logic [1:0]                    al_count,
  output logic [1:0]                    al_old,
  output logic                          al_open,
  output logic [SLOT_BITS-1:0]          al_slot,
  output logic [NUM_BITS-1:0]           al_base,

  // position writes
  input  logic [7:0][1:0]               pos_count,
  output logic [7:0]                    pos_push,
  output logic [7:0][7:0]               pos_addr,
  output logic [7:0][POS_BITS-1:0]      pos_word,
  output logic                          pos_pending
);

  // input pair
  logic [1:0]            pair_valid;
  logic [QUAD_BITS-1:0]  pair_quad0;
  logic [QUAD_BITS-1:0]  pair_quad1;

  // open tile and slot tile ids
  logic                  open_valid;
  logic [SLOT_BITS-1:0]  open_slot;
  logic [TILE_BITS-1:0]  open_tile;
  logic [TILE_BITS-1:0]  slot_tile [NUM_SLOTS];
  logic [SLOT_BITS-1:0]  al_join_slot;
  logic [1:0]            pk_hold;

  // registered position writes by lane
  logic [1:0]            write_valid;
  logic [ENTRY_BITS-1:0] write_entry [2];
  logic [POS_BITS-1:0]   write_word [2];

  // allocation decision
  logic [TILE_BITS-1:0]  tile0;
  logic [TILE_BITS-1:0]  tile1;
  logic                  join0;
  logic                  take1;
  logic                  open0;
  logic                  open1;
  logic                  opening;
  logic [TILE_BITS-1:0]  new_tile;
  logic [1:0]            count;
  logic [1:0]            old_count;
  logic [NUM_SLOTS-1:0]  open_hot;
  logic [NUM_SLOTS-1:0]  pending_hot;
  logic [NUM_SLOTS-1:0]  free;
  logic [SLOT_BITS-1:0]  new_slot;
  logic                  tile_wait;
  logic [11:0]           occupancy;
  logic                  ring_ok;
  logic [2:0]            pos0;
  logic [2:0]            pos1;
  logic [7:0]            pos_room;
  logic [7:0]            push_next;
  logic                  pos_ok;
  logic                  slot_ok;
  logic                  out_free;
  logic                  go;
  logic                  pair_done;
  logic [NUM_BITS-1:0]   alloc_second;

  // sort the pair into the open slot and at most one new slot
  always_comb begin
    tile0 = pair_quad0[31:12];
    tile1 = pair_quad1[31:12];
    join0 = open_valid & (tile0 == open_tile);
    take1 = pair_valid[1] & (join0 | (tile1 == tile0));
    open0 = ~join0;
    open1 = take1 & join0 & (tile1 != tile0);
    opening = open0 | open1;
    new_tile = open0 ? tile0 : tile1;
    count = 2'd1 + 2'(take1);
    old_count = open0 ? 2'd0 : (open1 ? 2'd1 : count);
  end

  // find a free slot and a busy slot with the same tile id
  always_comb begin
    open_hot = NUM_SLOTS'(open_valid) << open_slot;
    pending_hot = '0;
    if (al_valid && al_open) begin
      pending_hot = pending_hot | (NUM_SLOTS'(1) << al_slot);
    end
    if (al_valid && (al_old != 2'd0)) begin
      pending_hot = pending_hot | (NUM_SLOTS'(1) << al_join_slot);
    end
    free = ~slot_busy & ~pending_hot;
    if (!open0) begin
      free = free & ~open_hot;
    end
    new_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        new_slot = SLOT_BITS'(s);
      end
    end
    tile_wait = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if ((slot_busy[s] || pending_hot[s]) && (slot_tile[s] == new_tile)) begin
        tile_wait = 1'b1;
      end
    end
    slot_ok = ~opening | ((|free) & ~tile_wait);
  end

  // check ring room and position queue room
  always_comb begin
    occupancy = 12'(alloc_next - reclaim);
    ring_ok = (13'(occupancy) + 13'(count)) <= 13'(NUM_ENTRIES);
    pos0 = alloc_next[2:0];
    pos1 = alloc_next[2:0] + 3'd1;
    pos_ok = pos_room[pos0] & (~take1 | pos_room[pos1]);
    out_free = ~pk_hold[0] | pk_ready;
    go = pair_valid[0] & out_free & ring_ok & pos_ok & slot_ok & ~rst;
    pair_done = go & (take1 | ~pair_valid[1]);
    alloc_second = alloc_next + NUM_BITS'(1);
  end

  assign in_ready = ~rst & (~pair_valid[0] | pair_done);

  // Decide position queue room one cycle ahead from the queue counts, the
  // pushes on their way and the pushes of this cycle's allocation. The queues
  // sit at the far end of the block, so their counts only reach a register here.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      push_next[p] = go & ((pos0 == 3'(p)) | (take1 & (pos1 == 3'(p))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_room <= '1;
    end else begin
      for (int p = 0; p < 8; p++) begin
        pos_room[p] <= (3'(pos_count[p]) + 3'(pos_push[p]) + 3'(push_next[p])) <= 3'd1;
      end
    end
  end

  // hold the input pair, keeping lane 1 when it must wait a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= '0;
    end else if (in_ready) begin
      pair_valid <= in_valid[0] ? in_valid : 2'b00;
    end else if (go) begin
      pair_valid <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid[0]) begin
      pair_quad0 <= in_quad0;
      pair_quad1 <= in_quad1;
    end else if (go) begin
      pair_quad0 <= pair_quad1;
    end
  end

  // advance the allocation number and the open slot
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_next <= '0;
      open_valid <= 1'b0;
      open_slot <= '0;
      al_valid <= 1'b0;
      write_valid <= '0;
      pk_hold <= '0;
    end else begin
      al_valid <= go;
      if (go) begin
        alloc_next <= alloc_next + NUM_BITS'(count);
        write_valid <= {take1, 1'b1};
        pk_hold <= {take1, 1'b1};
      end else begin
        write_valid <= '0;
        if (pk_ready) begin
          pk_hold <= '0;
        end
      end
      if (go && opening) begin
        open_valid <= 1'b1;
        open_slot <= new_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      al_count <= count;
      al_old <= old_count;
      al_open <= opening;
      al_slot <= new_slot;
      al_base <= alloc_next;
      al_join_slot <= open_slot;
      write_entry[0] <= alloc_next[ENTRY_BITS-1:0];
      write_entry[1] <= alloc_second[ENTRY_BITS-1:0];
      write_word[0] <= pair_quad0[POS_BITS-1:0];
      write_word[1] <= pair_quad1[POS_BITS-1:0];
      pk_quad0 <= pair_quad0;
      pk_quad1 <= take1 ? pair_quad1 : '0;
      pk_tag0 <= make_tag(alloc_next[NUM_BITS-1:ENTRY_BITS], alloc_next[ENTRY_BITS-1:0]);
      pk_tag1 <= take1 ? make_tag(alloc_second[NUM_BITS-1:ENTRY_BITS], alloc_second[ENTRY_BITS-1:0]) : '0;
    end
    if (go && opening) begin
      open_tile <= new_tile;
      slot_tile[new_slot] <= new_tile;
    end
  end

  // route the position writes to their macros
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic lane1;
      lane1 = write_valid[1] & (write_entry[1][2:0] == 3'(p));
      pos_push[p] = (write_valid[0] & (write_entry[0][2:0] == 3'(p))) | lane1;
      pos_addr[p] = lane1 ? write_entry[1][ENTRY_BITS-1:3] : write_entry[0][ENTRY_BITS-1:3];
      pos_word[p] = lane1 ? write_word[1] : write_word[0];
    end
  end

  assign pk_valid = pk_hold & {2{~rst}};
  assign pos_pending = write_valid[0];
  assign active = rst | (|in_valid) | pair_valid[0] | pk_hold[0] | al_valid | write_valid[0];

endmodule
