--- a/rtl/bin_command.sv
+++ b/rtl/bin_command.sv
@@ -179,7 +179,8 @@
   end
 
   // sweep position. the banks load each word a cycle ahead of its write, and
-  // the generator runs a word ahead of the write address
+  // the generator runs a word ahead of the write address. a clear that starts
+  // during another sweeps again from the first word
   assign sweep_advance = sweep || (state == CLEAR_DRAIN && list_empty);
 
   always_comb begin
@@ -189,7 +190,7 @@
     command_next.sweep_chunk_low = sweep_chunk_low;
     command_next.sweep_slot = sweep_slot;
     command_next.sweep_slot_next = sweep_slot_next;
-    if (!clearing) begin
+    if (!clearing || clear_start) begin
       command_next.sweep_word = '0;
       command_next.sweep_next_word = '0;
       command_next.sweep_chunk = head_base[23:4];
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -253,6 +253,9 @@
   logic apply_control;
   logic apply_grid;
   logic apply_head;
+  logic clear_end;
+  logic restart;
+  logic load_head;
   logic start_clear;
   logic start_flush;
   logic start_config;
@@ -273,7 +276,16 @@
   assign apply_control = apply & (held_action == ACTION_CONTROL);
   assign apply_grid = apply & (held_action == ACTION_GRID);
   assign apply_head = apply & (held_action == ACTION_HEAD);
-  assign start_clear = ((state == S_STOP) & front_ready & running) | apply_head;
+
+  // A head base write or a clear that waits in the automatic clear starts the
+  // sweep again as its own clear, so that the frame starts no later than it
+  // would after a whole second clear. clear_done is ignored while a new sweep
+  // starts, since the one that it ends was started again.
+  assign clear_end = clear_done & ~clear_start;
+  assign restart = (state == S_CLEAR) & auto_clear & pending & running & ~clear_end &
+                   ((held_action == ACTION_HEAD) | (held_action == ACTION_CLEAR) | (held_action == ACTION_CLEAR_FLUSH));
+  assign load_head = apply_head | (restart & (held_action == ACTION_HEAD));
+  assign start_clear = ((state == S_STOP) & front_ready & running) | apply_head | restart;
   assign start_flush = apply & ((held_action == ACTION_FLUSH) | (held_action == ACTION_CLEAR_FLUSH));
   assign start_config = apply & (held_action == ACTION_CONFIG);
 
@@ -282,7 +294,7 @@
     sequence_error = 1'b0;
     case (state)
       S_CLEAR: begin
-        sequence_finish = clear_done & ~auto_clear & (held_action != ACTION_CLEAR_FLUSH);
+        sequence_finish = clear_end & ~auto_clear & (held_action != ACTION_CLEAR_FLUSH);
       end
       S_DRAIN: begin
         sequence_finish = apply_control | apply_grid | (~apply & timeout);
@@ -321,7 +333,7 @@
         end
       end
       S_CLEAR: begin
-        if (clear_done) begin
+        if (clear_end) begin
           if (!auto_clear && held_action == ACTION_CLEAR_FLUSH) begin
             state_next = S_DRAIN;
           end else begin
@@ -350,7 +362,7 @@
           state_next = S_IDLE;
         end
       end
-      default: begin
+      default: begin : unused_state
         state_next = S_IDLE;
       end
     endcase
@@ -362,7 +374,7 @@
 
   always_comb begin
     auto_clear_next = auto_clear;
-    if (state == S_CLEAR && clear_done) begin
+    if (restart || (state == S_CLEAR && clear_end)) begin
       auto_clear_next = 1'b0;
     end
     settle_next = settle;
@@ -378,10 +390,17 @@
     end
   end
 
+  // An access held back by the automatic clear, or taken in its last cycle,
+  // keeps intake shut through the cycle in S_IDLE on the way to its own state,
+  // so that no triangle of the new frame comes ahead of it.
+  logic hold_next;
+
+  assign hold_next = state_next != S_IDLE || (state == S_CLEAR && auto_clear && (pending || (take && offer_deferred)));
+
   // sequencer clock
   // Settled in S_IDLE with no access pending and the wait count at zero, the
-  // sequencer flops keep their values. intake_hold, clear_start, flush_start
-  // and the cfg_valid pair can be high only outside S_IDLE.
+  // sequencer flops keep their values, and intake_hold, clear_start,
+  // flush_start and the cfg_valid pair are low.
   logic sequencer_enable;
   logic sequencer_clk;
 
@@ -404,7 +423,7 @@
   end
 
   sequencer_held : assert property (@(posedge clk) disable iff (!reset_seen[1] || rst_n !== 1'b1) !sequencer_enable |->
-    {state_next, auto_clear_next, settle_next, wait_count_next, state_next != S_IDLE, start_clear, start_flush,
+    {state_next, auto_clear_next, settle_next, wait_count_next, hold_next, start_clear, start_flush,
      start_config & ~held_axis, start_config & held_axis} ===
     {state, auto_clear, settle, wait_count, intake_hold, clear_start, flush_start, cfg_valid_x, cfg_valid_y});
 `endif
@@ -426,7 +445,7 @@
       auto_clear <= auto_clear_next;
       settle <= settle_next;
       wait_count <= wait_count_next;
-      intake_hold <= state_next != S_IDLE;
+      intake_hold <= hold_next;
       clear_start <= start_clear;
       flush_start <= start_flush;
       cfg_valid_x <= start_config & ~held_axis;
@@ -514,7 +533,7 @@
 
   clock_gate u_config_gate (
     .clk        (clk),
-    .enable     (apply_control | apply_grid | apply_head | ~rst_n),
+    .enable     (apply_control | apply_grid | load_head | ~rst_n),
     .test_enable(test_en),
     .gated_clk  (config_clk)
   );
@@ -536,7 +555,7 @@
         grid_rows <= held_wdata[13:8];
       end
       for (int i = 0; i < 3; i++) begin
-        if (apply_head && held_wstrb[i]) begin
+        if (load_head && held_wstrb[i]) begin
           head_base[8 * i +: 8] <= held_wdata[8 * i +: 8];
         end
       end
