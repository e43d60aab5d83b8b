// ============================================================================
// l1i_filter.sv  Snoop filter pipeline, victims and invalidations
// ============================================================================

module l1i_filter (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sweep_done,

  input  logic         miss_valid,
  input  logic [32:0]  miss_line,
  input  logic [1:0]   miss_type,
  input  logic [5:0]   miss_tag,
  output logic         miss_pop,

  input  logic         upload_valid,
  input  logic [32:0]  upload_line,
  input  logic [3:0]   upload_entry,
  output logic         upload_pop,

  output logic         upload_done_valid,
  output logic [3:0]   upload_done_entry,
  output logic [3:0]   upload_done_invals,
  output logic [63:0]  upload_ack_count,

  output logic [7:0]   inv_valid,
  input  logic [7:0]   inv_ready,
  output logic [263:0] inv_addr,
  output logic [39:0]  inv_id,
  input  logic [7:0]   inv_ack_valid,
  input  logic [39:0]  inv_ack_id,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [32:0]  l2_req_addr,
  output logic [1:0]   l2_req_type,
  output logic [5:0]   l2_req_tag,

  output logic [2:0]   victim_count
);

  localparam int INV_DEPTH = 3;
  localparam int L2_DEPTH  = 4;

  // --------------------------------------------------------------------------
  // Sweep after reset
  // --------------------------------------------------------------------------

  logic       sweep_active;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweep_active;

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  // A lookup passes four stages. The banks are read at the end of its
  // request cycle (an even edge) and written at the end of its update cycle
  // (an odd edge), with the bank outputs live in between (read) and the
  // entries registered for the way choice (compare).
  logic        issue_slot;

  logic        request_valid;
  logic        request_upload;
  logic [32:0] request_line;
  logic [1:0]  request_type;
  logic [5:0]  request_tag;
  logic [3:0]  request_entry;
  logic [1:0]  request_victim;

  logic        read_valid;
  logic        read_upload;
  logic [32:0] read_line;
  logic [1:0]  read_type;
  logic [5:0]  read_tag;
  logic [3:0]  read_entry;
  logic [1:0]  read_victim;

  logic        compare_valid;
  logic        compare_upload;
  logic [32:0] compare_line;
  logic [1:0]  compare_type;
  logic [5:0]  compare_tag;
  logic [3:0]  compare_entry;
  logic [1:0]  compare_victim;
  logic [23:0] compare_way_tag      [4];
  logic [7:0]  compare_way_presence [4];
  logic [3:0]  compare_way_equal;

  logic        update_write;
  logic [8:0]  update_set;
  logic [1:0]  update_way;
  logic [31:0] update_data;
  logic [7:0]  update_inv_mask;
  logic [32:0] update_inv_line;
  logic [4:0]  update_inv_id;
  logic        update_l2_valid;
  logic [32:0] update_l2_line;
  logic [1:0]  update_l2_type;
  logic [5:0]  update_l2_tag;
  logic        update_upload_valid;
  logic [3:0]  update_upload_entry;
  logic [7:0]  update_upload_mask;

  // --------------------------------------------------------------------------
  // Victim buffer
  // --------------------------------------------------------------------------

  // An entry is busy while any cluster still owes its acknowledge
  logic [32:0] victim_line    [4];
  logic [7:0]  victim_pending [4];
  logic [3:0]  victim_busy;
  logic        evict;
  logic [32:0] evict_line;
  logic [7:0]  compare_inv_mask;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      victim_busy[index] = |victim_pending[index];
    end
  end

  assign victim_count = {2'b00, victim_busy[0]} + {2'b00, victim_busy[1]} + {2'b00, victim_busy[2]} + {2'b00, victim_busy[3]};

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Every resource check is made in the cycle before an issue slot and
  // registered, to keep the wide compares off the issue path. In that cycle
  // the lookup two slots back is in its compare cycle, so its invalidations,
  // victim and L2 request are known exactly, the lookup three slots back is
  // in the invalidation push register on its way to the queues, and the
  // previous lookup is in its request cycle and gets room reserved for
  // whatever it may need. Entries freed in that cycle are seen one slot
  // later.
  logic [2:0] inv_count [8];
  logic [7:0] inv_push;
  logic [2:0] l2_count;
  logic       inv_room_next;
  logic       inv_room;
  logic       l2_room_next;
  logic       l2_room;
  logic [3:0] victim_free_next;
  logic [3:0] victim_free;
  logic [1:0] victim_pick;
  logic       upload_blocked_next;
  logic       upload_blocked;
  logic       can_miss;
  logic       can_upload;
  logic       pick_miss;
  logic       pick_upload;
  logic       prefer_upload;

  always_comb begin
    inv_room_next = 1'b1;
    for (int cluster = 0; cluster < 8; cluster++) begin
      if ((inv_count[cluster] + {2'b00, inv_push[cluster]} + {2'b00, compare_inv_mask[cluster]} + {2'b00, request_valid}) >= 3'(INV_DEPTH)) begin
        inv_room_next = 1'b0;
      end
    end
  end

  assign l2_room_next = (l2_count + {2'b00, compare_valid & ~compare_upload} + {2'b00, request_valid & ~request_upload}) < 3'(L2_DEPTH);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      victim_free_next[index] = ~victim_busy[index]
                              & ~(evict & (compare_victim == index[1:0]))
                              & ~(request_valid & ~request_upload & (request_victim == index[1:0]));
    end
  end

  // An upload line waits for a victim of the same line to leave. A miss
  // that will be in its read cycle at the issue slot may evict the line, so
  // it blocks an upload line of its set. An upload line that arrives at the
  // slot itself waits one slot.
  always_comb begin
    upload_blocked_next = ~upload_valid;
    if (request_valid && !request_upload && request_line[8:0] == upload_line[8:0]) begin
      upload_blocked_next = 1'b1;
    end
    if (evict && evict_line == upload_line) begin
      upload_blocked_next = 1'b1;
    end
    for (int index = 0; index < 4; index++) begin
      if (victim_busy[index] && victim_line[index] == upload_line) begin
        upload_blocked_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_room       <= 1'b0;
      l2_room        <= 1'b0;
      victim_free    <= '0;
      upload_blocked <= 1'b1;
    end else begin
      inv_room       <= inv_room_next;
      l2_room        <= l2_room_next;
      victim_free    <= victim_free_next;
      upload_blocked <= upload_blocked_next;
    end
  end

  always_comb begin
    victim_pick = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (victim_free[index]) begin
        victim_pick = index[1:0];
      end
    end
  end

  assign can_miss    = issue_slot & ~sweep_active & miss_valid & (|victim_free) & l2_room & inv_room;
  assign can_upload  = issue_slot & ~sweep_active & upload_valid & ~upload_blocked & inv_room;
  assign pick_miss   = can_miss & (~can_upload | ~prefer_upload);
  assign pick_upload = can_upload & ~pick_miss;
  assign miss_pop    = pick_miss;
  assign upload_pop  = pick_upload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot    <= 1'b0;
      prefer_upload <= 1'b0;
    end else begin
      issue_slot <= ~issue_slot;
      if (pick_miss) begin
        prefer_upload <= 1'b1;
      end else if (pick_upload) begin
        prefer_upload <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pick_miss | pick_upload;
    end
  end

  always_ff @(posedge clk) begin
    request_upload <= pick_upload;
    request_line   <= pick_upload ? upload_line : miss_line;
    request_type   <= miss_type;
    request_tag    <= miss_tag;
    request_entry  <= upload_entry;
    request_victim <= victim_pick;
  end

  // --------------------------------------------------------------------------
  // Filter banks
  // --------------------------------------------------------------------------

  // Way w of set s is in bank 2w + s[8]. Reads take even edges and writes odd
  // edges, so one bank never sees both in a cycle.
  logic        bank_enable [8];
  logic        bank_write  [8];
  logic [7:0]  bank_address [8];
  logic [31:0] bank_write_data [8];
  logic [31:0] bank_read_data [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (sweep_active) begin
        bank_enable[bank]     = 1'b1;
        bank_write[bank]      = 1'b1;
        bank_address[bank]    = sweep_address;
        bank_write_data[bank] = '0;
      end else if (request_valid) begin
        bank_enable[bank]     = (request_line[8] == bank[0]);
        bank_write[bank]      = 1'b0;
        bank_address[bank]    = request_line[7:0];
        bank_write_data[bank] = update_data;
      end else begin
        bank_enable[bank]     = update_write & (update_way == bank[2:1]) & (update_set[8] == bank[0]);
        bank_write[bank]      = 1'b1;
        bank_address[bank]    = update_set[7:0];
        bank_write_data[bank] = update_data;
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    l1i_sram_filter u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_upload <= request_upload;
    read_line   <= request_line;
    read_type   <= request_type;
    read_tag    <= request_tag;
    read_entry  <= request_entry;
    read_victim <= request_victim;
  end

  // The previous lookup's write lands on the edge that ends this cycle, after
  // this lookup's read, so a same-set entry is taken from the write register.
  // The tag compare is also done here, behind the SRAM output, to leave the
  // compare cycle only the way choice and the new entry.
  logic [31:0] way_entry [4];
  logic        bypass    [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      bypass[way]    = update_write & (update_set == read_line[8:0]) & (update_way == way[1:0]);
      way_entry[way] = bypass[way] ? update_data : bank_read_data[2 * way + {31'd0, read_line[8]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_upload <= read_upload;
    compare_line   <= read_line;
    compare_type   <= read_type;
    compare_tag    <= read_tag;
    compare_entry  <= read_entry;
    compare_victim <= read_victim;
    for (int way = 0; way < 4; way++) begin
      compare_way_tag[way]      <= way_entry[way][31:8];
      compare_way_presence[way] <= way_entry[way][7:0];
      compare_way_equal[way]    <= (way_entry[way][31:8] == read_line[32:9]);
    end
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  logic [3:0] way_present;
  logic [3:0] way_hit;
  logic       hit;
  logic [1:0] hit_way;
  logic       any_empty;
  logic [1:0] empty_way;
  logic [1:0] replace_pointer;
  logic [1:0] miss_way;
  logic [7:0] cluster_bit;
  logic [7:0] hit_presence;
  logic [7:0] evict_presence;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_present[way] = |compare_way_presence[way];
      way_hit[way]     = compare_way_equal[way] & way_present[way];
    end
  end

  always_comb begin
    hit_way   = 2'd0;
    empty_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = way[1:0];
      end
      if (!way_present[way]) begin
        empty_way = way[1:0];
      end
    end
  end

  assign hit              = |way_hit;
  assign any_empty        = ~&way_present;
  assign evict            = compare_valid & ~compare_upload & ~hit & ~any_empty;
  assign miss_way         = hit ? hit_way : (any_empty ? empty_way : replace_pointer);
  assign cluster_bit      = 8'b1 << compare_tag[5:3];
  assign hit_presence     = compare_way_presence[hit_way];
  assign evict_presence   = compare_way_presence[replace_pointer];
  assign evict_line       = {compare_way_tag[replace_pointer], compare_line[8:0]};
  assign compare_inv_mask = evict ? evict_presence : ((compare_valid & compare_upload & hit) ? hit_presence : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= 2'd0;
    end else if (evict) begin
      replace_pointer <= replace_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write        <= 1'b0;
      update_inv_mask     <= '0;
      update_l2_valid     <= 1'b0;
      update_upload_valid <= 1'b0;
    end else begin
      update_write        <= compare_valid & (~compare_upload | hit);
      update_inv_mask     <= compare_inv_mask;
      update_l2_valid     <= compare_valid & ~compare_upload;
      update_upload_valid <= compare_valid & compare_upload;
    end
  end

  always_ff @(posedge clk) begin
    update_set          <= compare_line[8:0];
    update_l2_line      <= compare_line;
    update_l2_type      <= compare_type;
    update_l2_tag       <= compare_tag;
    update_upload_entry <= compare_entry;
    update_upload_mask  <= hit ? hit_presence : 8'd0;
    if (compare_upload) begin
      update_way      <= hit_way;
      update_data     <= {compare_way_tag[hit_way], 8'd0};
      update_inv_line <= compare_line;
      update_inv_id   <= {1'b0, compare_entry};
    end else begin
      update_way      <= miss_way;
      update_data     <= {compare_line[32:9], (hit ? hit_presence : 8'd0) | cluster_bit};
      update_inv_line <= evict_line;
      update_inv_id   <= {3'b100, compare_victim};
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledges
  // --------------------------------------------------------------------------

  // Clusters 0 to 3 pass the mid-strip slice first. Every acknowledge is
  // registered before it is decoded.
  logic [3:0] ack_slice_valid;
  logic [4:0] ack_slice_id [4];
  logic [7:0] ack_valid;
  logic [4:0] ack_id [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_slice_valid <= '0;
      ack_valid       <= '0;
    end else begin
      ack_slice_valid <= inv_ack_valid[3:0];
      ack_valid       <= {inv_ack_valid[7:4], ack_slice_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      ack_slice_id[cluster] <= inv_ack_id[5 * cluster +: 5];
      ack_id[cluster]       <= ack_slice_id[cluster];
    end
    for (int cluster = 4; cluster < 8; cluster++) begin
      ack_id[cluster] <= inv_ack_id[5 * cluster +: 5];
    end
  end

  // Per upload entry, the number of acknowledges in this cycle (0 to 8),
  // as the sum of one-hot decodes of the eight ids
  logic [15:0] ack_onehot [8];
  logic [3:0]  ack_count_next [16];

  always_comb begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      ack_onehot[cluster] = (ack_valid[cluster] & ~ack_id[cluster][4]) ? (16'd1 << ack_id[cluster][3:0]) : 16'd0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      ack_count_next[entry] = ({3'd0, ack_onehot[0][entry]} + {3'd0, ack_onehot[1][entry]})
                            + ({3'd0, ack_onehot[2][entry]} + {3'd0, ack_onehot[3][entry]})
                            + ({3'd0, ack_onehot[4][entry]} + {3'd0, ack_onehot[5][entry]})
                            + ({3'd0, ack_onehot[6][entry]} + {3'd0, ack_onehot[7][entry]});
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!rst_n) begin
        upload_ack_count[4 * entry +: 4] <= 4'd0;
      end else begin
        upload_ack_count[4 * entry +: 4] <= ack_count_next[entry];
      end
    end
  end

  // Victim entries: filled by an evicting miss, cleared bit by bit by acks
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        victim_pending[index] <= '0;
      end else if (evict && compare_victim == index[1:0]) begin
        victim_pending[index] <= evict_presence;
      end else begin
        for (int cluster = 0; cluster < 8; cluster++) begin
          if (ack_valid[cluster] && ack_id[cluster] == {3'b100, index[1:0]}) begin
            victim_pending[index][cluster] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (evict && compare_victim == index[1:0]) begin
        victim_line[index] <= evict_line;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Upload table update
  // --------------------------------------------------------------------------

  assign upload_done_valid  = update_upload_valid;
  assign upload_done_entry  = update_upload_entry;
  assign upload_done_invals = {3'd0, update_upload_mask[0]} + {3'd0, update_upload_mask[1]}
                            + {3'd0, update_upload_mask[2]} + {3'd0, update_upload_mask[3]}
                            + {3'd0, update_upload_mask[4]} + {3'd0, update_upload_mask[5]}
                            + {3'd0, update_upload_mask[6]} + {3'd0, update_upload_mask[7]};

  // --------------------------------------------------------------------------
  // Invalidation queues
  // --------------------------------------------------------------------------

  logic        inv_queue_valid [8][INV_DEPTH];
  logic [32:0] inv_queue_line  [8][INV_DEPTH];
  logic [4:0]  inv_queue_id    [8][INV_DEPTH];
  logic [32:0] inv_push_line;
  logic [4:0]  inv_push_id;
  logic [7:0]  inv_pop;
  logic        inv_push_stay  [8][INV_DEPTH];
  logic        inv_push_shift [8][INV_DEPTH];
  logic [3:0]  inv_slice_valid;
  logic [32:0] inv_slice_line [4];
  logic [4:0]  inv_slice_id   [4];
  logic [3:0]  inv_slice_fire;
  logic [7:4]  inv_east_fire;

  // The push is registered once more in the east column, straight from the
  // update registers, so that the compare cone ends there and the wire to a
  // queue that the placer may pull towards the strip runs register to
  // register. The lookup start reserves queue room for this stage too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_push <= '0;
    end else begin
      inv_push <= update_inv_mask;
    end
  end

  always_ff @(posedge clk) begin
    inv_push_line <= update_inv_line;
    inv_push_id   <= update_inv_id;
  end

  // No queue takes inv_ready from across the strip. Clusters 4 to 7 see the
  // queue head at their pins, and their transfer is registered in the east
  // column. Clusters 0 to 3 see the head through the slice, whose register
  // holds their transfer. Either way the queue pops a cycle after the
  // transfer and shows the next invalidation by cycle i+2 (4 to 7) or i+3
  // (0 to 3), which the partition's three idle cycles after inv_ready cover.
  // The head is still valid when the east fire pops it; the AND with it
  // only lets synthesis see that, and keeps the queue's AND-OR mapping.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_east_fire <= '0;
    end else begin
      for (int cluster = 4; cluster < 8; cluster++) begin
        inv_east_fire[cluster] <= inv_queue_valid[cluster][0] & inv_ready[cluster];
      end
    end
  end

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      inv_pop[cluster] = inv_slice_fire[cluster];
    end
    for (int cluster = 4; cluster < 8; cluster++) begin
      inv_pop[cluster] = inv_east_fire[cluster] & inv_queue_valid[cluster][0];
    end
  end

  always_comb begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      for (int slot = 0; slot < INV_DEPTH; slot++) begin
        inv_push_stay[cluster][slot]  = inv_push[cluster] & (inv_count[cluster] == 3'(slot));
        inv_push_shift[cluster][slot] = inv_push[cluster] & (inv_count[cluster] == 3'(slot + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      if (!rst_n) begin
        inv_count[cluster] <= '0;
      end else begin
        inv_count[cluster] <= inv_count[cluster] + {2'b00, inv_push[cluster]} - {2'b00, inv_pop[cluster]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      for (int slot = 0; slot < INV_DEPTH; slot++) begin
        if (!rst_n) begin
          inv_queue_valid[cluster][slot] <= 1'b0;
        end else if (inv_pop[cluster]) begin
          inv_queue_valid[cluster][slot] <= inv_push_shift[cluster][slot] | ((slot < INV_DEPTH - 1) & inv_queue_valid[cluster][(slot + 1) % INV_DEPTH]);
        end else begin
          inv_queue_valid[cluster][slot] <= inv_push_stay[cluster][slot] | inv_queue_valid[cluster][slot];
        end
      end
    end
  end

  // Each slot loads the new entry, the next slot or itself as one AND-OR.
  // The pop comes from a fire register, for clusters 0 to 3 in the slice
  // half a strip away, so it enters only the three selects.
  logic inv_take_new  [8][INV_DEPTH];
  logic inv_take_next [8][INV_DEPTH];
  logic inv_take_hold [8][INV_DEPTH];

  always_comb begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      for (int slot = 0; slot < INV_DEPTH; slot++) begin
        inv_take_new[cluster][slot]  = inv_pop[cluster] ? (inv_push_shift[cluster][slot] | (slot == INV_DEPTH - 1)) : inv_push_stay[cluster][slot];
        inv_take_next[cluster][slot] = inv_pop[cluster] & ~inv_push_shift[cluster][slot] & (slot < INV_DEPTH - 1);
        inv_take_hold[cluster][slot] = ~inv_pop[cluster] & ~inv_push_stay[cluster][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 8; cluster++) begin
      for (int slot = 0; slot < INV_DEPTH; slot++) begin
        inv_queue_line[cluster][slot] <= (inv_push_line & {33{inv_take_new[cluster][slot]}})
                                       | (inv_queue_line[cluster][(slot + 1) % INV_DEPTH] & {33{inv_take_next[cluster][slot]}})
                                       | (inv_queue_line[cluster][slot] & {33{inv_take_hold[cluster][slot]}});
        inv_queue_id[cluster][slot]   <= (inv_push_id & {5{inv_take_new[cluster][slot]}})
                                       | (inv_queue_id[cluster][(slot + 1) % INV_DEPTH] & {5{inv_take_next[cluster][slot]}})
                                       | (inv_queue_id[cluster][slot] & {5{inv_take_hold[cluster][slot]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_slice_valid <= '0;
      inv_slice_fire  <= '0;
    end else begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        inv_slice_valid[cluster] <= inv_queue_valid[cluster][0];
        inv_slice_fire[cluster]  <= inv_slice_valid[cluster] & inv_ready[cluster];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      inv_slice_line[cluster] <= inv_queue_line[cluster][0];
      inv_slice_id[cluster]   <= inv_queue_id[cluster][0];
    end
  end

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      inv_valid[cluster]            = inv_slice_valid[cluster];
      inv_addr[33 * cluster +: 33]  = inv_slice_line[cluster];
      inv_id[5 * cluster +: 5]      = inv_slice_id[cluster];
    end
    for (int cluster = 4; cluster < 8; cluster++) begin
      inv_valid[cluster]            = inv_queue_valid[cluster][0];
      inv_addr[33 * cluster +: 33]  = inv_queue_line[cluster][0];
      inv_id[5 * cluster +: 5]      = inv_queue_id[cluster][0];
    end
  end

  // --------------------------------------------------------------------------
  // L2 request queue
  // --------------------------------------------------------------------------

  logic        l2_queue_valid [L2_DEPTH];
  logic [32:0] l2_queue_line  [L2_DEPTH];
  logic [1:0]  l2_queue_type  [L2_DEPTH];
  logic [5:0]  l2_queue_tag   [L2_DEPTH];
  logic        l2_pop;
  logic        l2_push_stay  [L2_DEPTH];
  logic        l2_push_shift [L2_DEPTH];

  assign l2_pop = l2_queue_valid[0] & l2_req_ready;

  always_comb begin
    for (int slot = 0; slot < L2_DEPTH; slot++) begin
      l2_push_stay[slot]  = update_l2_valid & (l2_count == 3'(slot));
      l2_push_shift[slot] = update_l2_valid & (l2_count == 3'(slot + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_count <= '0;
    end else begin
      l2_count <= l2_count + {2'b00, update_l2_valid} - {2'b00, l2_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < L2_DEPTH; slot++) begin
      if (!rst_n) begin
        l2_queue_valid[slot] <= 1'b0;
      end else if (l2_pop) begin
        l2_queue_valid[slot] <= l2_push_shift[slot] | ((slot < L2_DEPTH - 1) & l2_queue_valid[(slot + 1) % L2_DEPTH]);
      end else begin
        l2_queue_valid[slot] <= l2_push_stay[slot] | l2_queue_valid[slot];
      end
    end
  end

  // Each slot loads the new entry, the next slot or itself as one AND-OR.
  // The pop comes late from l2_req_ready at the pin, so it enters only the
  // three selects.
  logic l2_take_new  [L2_DEPTH];
  logic l2_take_next [L2_DEPTH];
  logic l2_take_hold [L2_DEPTH];

  always_comb begin
    for (int slot = 0; slot < L2_DEPTH; slot++) begin
      l2_take_new[slot]  = l2_pop ? (l2_push_shift[slot] | (slot == L2_DEPTH - 1)) : l2_push_stay[slot];
      l2_take_next[slot] = l2_pop & ~l2_push_shift[slot] & (slot < L2_DEPTH - 1);
      l2_take_hold[slot] = ~l2_pop & ~l2_push_stay[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < L2_DEPTH; slot++) begin
      l2_queue_line[slot] <= (update_l2_line & {33{l2_take_new[slot]}})
                           | (l2_queue_line[(slot + 1) % L2_DEPTH] & {33{l2_take_next[slot]}})
                           | (l2_queue_line[slot] & {33{l2_take_hold[slot]}});
      l2_queue_type[slot] <= (update_l2_type & {2{l2_take_new[slot]}})
                           | (l2_queue_type[(slot + 1) % L2_DEPTH] & {2{l2_take_next[slot]}})
                           | (l2_queue_type[slot] & {2{l2_take_hold[slot]}});
      l2_queue_tag[slot] <= (update_l2_tag & {6{l2_take_new[slot]}})
                          | (l2_queue_tag[(slot + 1) % L2_DEPTH] & {6{l2_take_next[slot]}})
                          | (l2_queue_tag[slot] & {6{l2_take_hold[slot]}});
    end
  end

  assign l2_req_valid = l2_queue_valid[0];
  assign l2_req_addr  = l2_queue_line[0];
  assign l2_req_type  = l2_queue_type[0];
  assign l2_req_tag   = l2_queue_tag[0];

endmodule
