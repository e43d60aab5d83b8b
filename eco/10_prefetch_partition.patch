diff -ruN a/rtl/l1i_fill_unit.sv b/rtl/l1i_fill_unit.sv
--- a/rtl/l1i_fill_unit.sv
+++ b/rtl/l1i_fill_unit.sv
@@ -14,14 +14,14 @@
   input  logic [255:0] fill_data,
 
   // Miss entries
-  input  logic [131:0] entry_line,
-  input  logic [15:0]  entry_mask,
-  input  logic [3:0]   upload_poison,
-  input  logic [3:0]   victim_poison,
+  input  logic [164:0] entry_line,
+  input  logic [19:0]  entry_mask,
+  input  logic [4:0]   upload_poison,
+  input  logic [4:0]   victim_poison,
   output logic         fill_start,
-  output logic [1:0]   fill_start_slot,
+  output logic [2:0]   fill_start_slot,
   output logic         fill_done,
-  output logic [1:0]   fill_done_slot,
+  output logic [2:0]   fill_done_slot,
 
   // Victim choice
   output logic         fill_claim,
@@ -56,7 +56,7 @@
   logic       header_valid;
   logic       header_beat;
   logic [2:0] header_tag;
-  logic [1:0] header_slot;
+  logic [2:0] header_slot;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -71,16 +71,16 @@
     header_tag  <= fill_tag;
   end
 
-  // Tags 4 to 7 belong to no entry and claim nothing.
-  assign fill_claim  = header_valid & ~header_tag[2];
-  assign header_slot = header_tag[1:0];
+  // Tags 5 to 7 belong to no entry and claim nothing.
+  assign fill_claim  = header_valid & ~(header_tag[2] & (header_tag[1:0] != 2'b00));
+  assign header_slot = header_tag;
 
   // ---------------------------------------------------------------------------
   // Victim choice
   // ---------------------------------------------------------------------------
   logic       item2_valid;
   logic       item2_beat;
-  logic [1:0] item2_slot;
+  logic [2:0] item2_slot;
   logic [5:0] item2_set;
   logic [1:0] item2_way;
   logic [5:0] header_set;
@@ -102,7 +102,7 @@
   // ---------------------------------------------------------------------------
   logic       item3_valid;
   logic       item3_beat;
-  logic [1:0] item3_slot;
+  logic [2:0] item3_slot;
   logic [5:0] item3_set;
   logic [1:0] item3_way;
   logic       item4_valid;
diff -ruN a/rtl/l1i_lookup.sv b/rtl/l1i_lookup.sv
--- a/rtl/l1i_lookup.sv
+++ b/rtl/l1i_lookup.sv
@@ -40,6 +40,10 @@
   input  logic [5:0]   inv_set,
   output logic [111:0] tag_read_data,
 
+  // Next-line probe
+  input  logic         prefetch_start,
+  output logic         probe_compare,
+
   // Lookup result
   output logic         lookup_valid,
   output logic [1:0]   lookup_port,
@@ -98,6 +102,10 @@
   // ---------------------------------------------------------------------------
   // Tag cycle owner, two cycles ahead
   // ---------------------------------------------------------------------------
+  logic       probe_valid;
+  logic       probe_go;
+  logic       probe_read;
+  logic       probe_idle;
   logic [3:0] replay_go;
   logic [1:0] fetch_last;
   logic [1:0] replay_last;
@@ -115,6 +123,7 @@
   logic       take_inv;
   logic       take_replay;
   logic       take_fetch;
+  logic       take_probe;
 
   assign stage1_ports = stage1_request ? (4'b0001 << stage1_port) : 4'b0000;
   assign stage2_ports = stage2_valid   ? (4'b0001 << stage2_port) : 4'b0000;
@@ -128,6 +137,10 @@
   assign take_replay = ~fill_claim & ~inv_claim & (replay_request != '0);
   assign take_fetch  = ~fill_claim & ~inv_claim & (replay_request == '0) & (fetch_candidate != '0);
 
+  // The probe takes only a tag cycle that no other owner wants.
+  assign probe_idle = probe_valid & ~probe_go & ~probe_read & ~probe_compare & sweep_done;
+  assign take_probe = ~fill_claim & ~inv_claim & (replay_request == '0) & (fetch_candidate == '0) & probe_idle;
+
   assign inv_grant    = take_inv;
   assign replay_grant = take_replay ? replay_pick : '0;
   assign reserve      = take_fetch ? fetch_pick : '0;
@@ -151,6 +164,42 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Next-line probe
+  // ---------------------------------------------------------------------------
+  // The candidate stays in the register until its compare cycle, whether or
+  // not the probe finds it missing. A candidate that finds the register full
+  // is dropped.
+  logic [32:0] probe_line;
+  logic        probe_load;
+
+  assign probe_load = prefetch_start & ~probe_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      probe_valid   <= 1'b0;
+      probe_go      <= 1'b0;
+      probe_read    <= 1'b0;
+      probe_compare <= 1'b0;
+    end else begin
+      probe_go      <= take_probe;
+      probe_read    <= probe_go;
+      probe_compare <= probe_read;
+      if (probe_compare) begin
+        probe_valid <= 1'b0;
+      end else if (probe_load) begin
+        probe_valid <= 1'b1;
+      end
+    end
+  end
+
+  // The carry is dropped, so the line after the last one is line 0.
+  always_ff @(posedge clk) begin
+    if (probe_load) begin
+      probe_line <= lookup_line + 33'd1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Stage 1, tag read
   // ---------------------------------------------------------------------------
   logic [1:0]  owner_port;
@@ -197,11 +246,12 @@
       tag_address    = sweep_count[5:0];
       tag_write_data = '0;
     end else begin
-      tag_enable     = {4{stage1_valid | inv_probe}} | (inv_clear ? inv_clear_ways : 4'b0000) | fill_way_select;
+      tag_enable     = {4{stage1_valid | inv_probe | probe_read}} | (inv_clear ? inv_clear_ways : 4'b0000) | fill_way_select;
       tag_write      = (inv_clear ? inv_clear_ways : 4'b0000) | fill_way_select;
       tag_address    = ({6{fill_tag_write}} & fill_tag_set)
                      | ({6{inv_probe | inv_clear}} & inv_set)
-                     | ({6{stage1_valid}} & stage1_addr[6:1]);
+                     | ({6{stage1_valid}} & stage1_addr[6:1])
+                     | ({6{probe_read}} & probe_line[5:0]);
       tag_write_data = fill_tag_write ? fill_tag_data : '0;
     end
   end
@@ -220,6 +270,8 @@
   // ---------------------------------------------------------------------------
   // Stage 2, tag compare
   // ---------------------------------------------------------------------------
+  // A probe compares its line in the same stage, with stage2_valid low, so
+  // that the four tag compares and the miss entry compares serve it too.
   logic [32:0] stage2_line;
   logic        stage2_half;
   logic [3:0]  hit_way;
@@ -235,7 +287,7 @@
 
   always_ff @(posedge clk) begin
     stage2_port <= stage1_port;
-    stage2_line <= stage1_addr[33:1];
+    stage2_line <= probe_read ? probe_line : stage1_addr[33:1];
     stage2_half <= stage1_addr[0];
   end
 
diff -ruN a/rtl/l1i_miss_unit.sv b/rtl/l1i_miss_unit.sv
--- a/rtl/l1i_miss_unit.sv
+++ b/rtl/l1i_miss_unit.sv
@@ -17,15 +17,19 @@
   output logic [3:0]   replay,
   output logic [3:0]   slot_free,
 
+  // Next-line probe
+  input  logic         probe_compare,
+  output logic         prefetch_start,
+
   // Fill
   input  logic         fill_start,
-  input  logic [1:0]   fill_start_slot,
+  input  logic [2:0]   fill_start_slot,
   input  logic         fill_done,
-  input  logic [1:0]   fill_done_slot,
-  output logic [131:0] entry_line,
-  output logic [15:0]  entry_mask,
-  output logic [3:0]   upload_poison,
-  output logic [3:0]   victim_poison,
+  input  logic [2:0]   fill_done_slot,
+  output logic [164:0] entry_line,
+  output logic [19:0]  entry_mask,
+  output logic [4:0]   upload_poison,
+  output logic [4:0]   victim_poison,
 
   // Invalidation probe
   input  logic         inv_probe,
@@ -46,25 +50,32 @@
   localparam logic [1:0] WAIT    = 2'd2;
   localparam logic [1:0] FILLING = 2'd3;
 
-  logic [1:0] state [4];
+  // Slots 0 to 3 belong to the ports, slot 4 to the prefetch.
+  localparam int SLOTS    = 5;
+  localparam int PREFETCH = 4;
+
+  logic [1:0] state [SLOTS];
 
   // ---------------------------------------------------------------------------
   // Miss decision
   // ---------------------------------------------------------------------------
-  logic [3:0] line_equal;
-  logic [3:0] merge_match;
-  logic [3:0] filling_match;
-  logic [3:0] merge_into;
+  logic [4:0] line_equal;
+  logic [4:0] merge_match;
+  logic [4:0] filling_match;
+  logic [4:0] merge_into;
   logic [3:0] port_select;
   logic       miss;
   logic       own_free;
   logic       allocate;
 
-  for (genvar s = 0; s < 4; s++) begin : g_match
+  for (genvar s = 0; s < SLOTS; s++) begin : g_match
     assign line_equal[s]    = (entry_line[33*s +: 33] == lookup_line);
     assign merge_match[s]   = line_equal[s] & (state[s] == REQ || state[s] == WAIT) & ~upload_poison[s] & ~victim_poison[s];
     assign filling_match[s] = line_equal[s] & (state[s] == FILLING);
-    assign slot_free[s]     = (state[s] == FREE);
+  end
+
+  for (genvar s = 0; s < 4; s++) begin : g_free
+    assign slot_free[s] = (state[s] == FREE);
   end
 
   assign miss        = lookup_valid & ~lookup_hit;
@@ -72,7 +83,7 @@
   assign own_free    = slot_free[lookup_port];
 
   // Only one live unpoisoned entry can hold a line.
-  assign merge_into = miss ? merge_match : 4'b0000;
+  assign merge_into = miss ? merge_match : 5'b00000;
   assign allocate   = miss & (merge_match == '0) & (filling_match == '0) & own_free;
 
   assign wait_fill = ((merge_into != '0) | allocate) ? port_select : 4'b0000;
@@ -80,63 +91,120 @@
   assign wait_slot = (miss & (merge_match == '0) & (filling_match == '0) & ~own_free) ? port_select : 4'b0000;
 
   // ---------------------------------------------------------------------------
+  // Next-line probe result
+  // ---------------------------------------------------------------------------
+  // Slot 4 is FREE whenever a probe compares, because only the probe
+  // allocates it, so the probe checks the demand entries alone. No lookup
+  // compares in the probe's cycle.
+  logic [3:0] probe_busy;
+  logic       prefetch_allocate;
+
+  for (genvar s = 0; s < 4; s++) begin : g_probe
+    assign probe_busy[s] = line_equal[s] & (state[s] != FREE);
+  end
+
+  assign prefetch_start    = allocate & (state[PREFETCH] == FREE);
+  assign prefetch_allocate = probe_compare & ~lookup_hit & (probe_busy == '0);
+
+  // ---------------------------------------------------------------------------
   // Miss port
   // ---------------------------------------------------------------------------
   logic       ready_seen;
   logic       valid_last;
   logic       transfer;
-  logic [1:0] sent_slot;
-  logic [3:0] pending;
-  logic [1:0] present_slot;
+  logic [2:0] sent_slot;
+  logic [4:0] pending;
+  logic [4:0] demand_pending;
+  logic [2:0] present_slot;
   logic       choose;
+  logic       prefetch_type;
+  logic       promote;
+  logic       promoted;
 
   assign transfer = ready_seen & valid_last;
   assign choose   = ~miss_valid | transfer;
 
-  for (genvar s = 0; s < 4; s++) begin : g_pending
-    assign pending[s] = (state[s] == REQ) & ~(miss_valid & (sent_slot == 2'(s)));
+  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
+    assign pending[s] = (state[s] == REQ) & ~(miss_valid & (sent_slot == 3'(s)));
   end
 
-  // Round robin from the slot after the last one presented
+  assign demand_pending = {pending[PREFETCH] & promoted, pending[3:0]};
+
+  // Round robin over the demand entries and a promoted slot 4, from the slot
+  // after the last one presented. An unpromoted slot 4 goes only when none
+  // of them waits.
   always_comb begin
-    logic [7:0] doubled;
-    present_slot = '0;
-    doubled      = {pending, pending} >> (sent_slot + 3'd1);
-    for (int i = 3; i >= 0; i--) begin
+    logic [9:0] doubled;
+    present_slot = 3'(PREFETCH);
+    doubled      = {demand_pending, demand_pending} >> (sent_slot + 3'd1);
+    for (int i = 4; i >= 0; i--) begin
       if (doubled[i]) begin
-        present_slot = 2'(int'(sent_slot) + 1 + i);
+        present_slot = 3'((int'(sent_slot) + 1 + i) % SLOTS);
       end
     end
   end
 
+  // A prefetch on the pins turns into a demand request once a demand entry
+  // waits behind it or a port has merged into it. While slot 4 is shown,
+  // pending[3:0] holds exactly the demand entries in REQ.
+  assign promote = miss_valid & (sent_slot == 3'(PREFETCH)) & prefetch_type
+                 & ((pending[3:0] != '0) | (entry_mask[4*PREFETCH +: 4] != '0));
+
+  // A merge in REQ makes slot 4 a demand request for the miss port, also
+  // while it waits behind other demand entries, and a flush of the merged
+  // port leaves the flag set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      promoted <= 1'b0;
+    end else if (prefetch_allocate) begin
+      promoted <= 1'b0;
+    end else if ((merge_into[PREFETCH] && state[PREFETCH] == REQ) || promote) begin
+      promoted <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ready_seen <= 1'b0;
-      valid_last <= 1'b0;
-      miss_valid <= 1'b0;
-      sent_slot  <= '0;
-      miss_addr  <= '0;
+      ready_seen    <= 1'b0;
+      valid_last    <= 1'b0;
+      miss_valid    <= 1'b0;
+      sent_slot     <= '0;
+      prefetch_type <= 1'b0;
+      miss_addr     <= '0;
     end else begin
       ready_seen <= miss_ready;
       valid_last <= miss_valid;
       if (choose) begin
         miss_valid <= (pending != '0);
         if (pending != '0) begin
-          sent_slot <= present_slot;
-          miss_addr <= entry_line[33*present_slot +: 33];
+          sent_slot     <= present_slot;
+          prefetch_type <= (present_slot == 3'(PREFETCH)) & ~promoted;
+          miss_addr     <= entry_line[33*present_slot +: 33];
         end
+      end else if (promote) begin
+        prefetch_type <= 1'b0;
       end
     end
   end
 
-  assign miss_tag  = {1'b0, sent_slot};
-  assign miss_type = 2'd0;
+  assign miss_tag  = sent_slot;
+  assign miss_type = {1'b0, prefetch_type};
 
   // ---------------------------------------------------------------------------
   // Entries
   // ---------------------------------------------------------------------------
-  for (genvar s = 0; s < 4; s++) begin : g_entry
-    logic probe_match;
+  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
+    logic       take;
+    logic [3:0] take_mask;
+    logic       probe_match;
+
+    if (s == PREFETCH) begin : g_prefetch
+      assign take      = prefetch_allocate;
+      assign take_mask = 4'b0000;
+    end else begin : g_demand
+      assign take      = allocate & (lookup_port == 2'(s));
+      assign take_mask = port_select;
+    end
 
     assign probe_match = inv_probe & (state[s] != FREE) & (entry_line[33*s +: 33] == inv_line);
 
@@ -147,19 +215,19 @@
         upload_poison[s]     <= 1'b0;
         victim_poison[s]     <= 1'b0;
       end else begin
-        if (allocate && lookup_port == 2'(s)) begin
+        if (take) begin
           state[s]             <= REQ;
-          entry_mask[4*s +: 4] <= port_select;
+          entry_mask[4*s +: 4] <= take_mask;
           upload_poison[s]     <= 1'b0;
           victim_poison[s]     <= 1'b0;
         end else begin
-          if (transfer && sent_slot == 2'(s)) begin
+          if (transfer && sent_slot == 3'(s)) begin
             state[s] <= WAIT;
           end
-          if (fill_start && fill_start_slot == 2'(s)) begin
+          if (fill_start && fill_start_slot == 3'(s)) begin
             state[s] <= FILLING;
           end
-          if (fill_done && fill_done_slot == 2'(s)) begin
+          if (fill_done && fill_done_slot == 3'(s)) begin
             state[s] <= FREE;
           end
           entry_mask[4*s +: 4] <= (entry_mask[4*s +: 4] | (merge_into[s] ? port_select : 4'b0000)) & ~flush;
@@ -174,7 +242,7 @@
     end
 
     always_ff @(posedge clk) begin
-      if (allocate && lookup_port == 2'(s)) begin
+      if (take) begin
         entry_line[33*s +: 33] <= lookup_line;
       end
     end
diff -ruN a/rtl/l1i_partition.sv b/rtl/l1i_partition.sv
--- a/rtl/l1i_partition.sv
+++ b/rtl/l1i_partition.sv
@@ -91,9 +91,9 @@
 
   logic         fill_claim;
   logic         fill_start;
-  logic [1:0]   fill_start_slot;
+  logic [2:0]   fill_start_slot;
   logic         fill_done;
-  logic [1:0]   fill_done_slot;
+  logic [2:0]   fill_done_slot;
   logic [5:0]   plru_read_set;
   logic [2:0]   plru_read;
   logic         victim_update;
@@ -108,10 +108,13 @@
   logic [7:0]   data_write_address;
   logic [255:0] data_write_data;
 
-  logic [131:0] entry_line;
-  logic [15:0]  entry_mask;
-  logic [3:0]   upload_poison;
-  logic [3:0]   victim_poison;
+  logic [164:0] entry_line;
+  logic [19:0]  entry_mask;
+  logic [4:0]   upload_poison;
+  logic [4:0]   victim_poison;
+
+  logic         prefetch_start;
+  logic         probe_compare;
 
   logic         inv_claim;
   logic         inv_grant;
@@ -183,6 +186,8 @@
     .inv_clear_ways  (inv_clear_ways),
     .inv_set         (inv_set),
     .tag_read_data   (tag_read_data),
+    .prefetch_start  (prefetch_start),
+    .probe_compare   (probe_compare),
     .lookup_valid    (lookup_valid),
     .lookup_port     (lookup_port),
     .lookup_line     (lookup_line),
@@ -248,6 +253,8 @@
     .wait_slot       (wait_slot),
     .replay          (replay),
     .slot_free       (slot_free),
+    .probe_compare   (probe_compare),
+    .prefetch_start  (prefetch_start),
     .fill_start      (fill_start),
     .fill_start_slot (fill_start_slot),
     .fill_done       (fill_done),
