--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [11:0] REG_HEAD_BASE = 12'h010;
   localparam logic [11:0] REG_TRIANGLES = 12'h020;
   localparam logic [11:0] REG_STALLS = 12'h030;
+  localparam logic [11:0] REG_CHUNK_WAITS = 12'h034;
   localparam logic [11:0] REG_TABLES = 12'h800;
 
   // ports
--- a/tb/binner_tb_case.svh
+++ b/tb/binner_tb_case.svh
@@ -1,3 +1,7 @@
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
   logic [71:0] script [0:SCRIPT_WORDS-1];
   logic [31:0] list_words [0:LIST_WORDS-1];
   logic [31:0] case_counts [0:15];
@@ -60,7 +64,7 @@
     logic [31:0] head_base_shadow;
 
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASE_FOLDER, "/", name, "/"};
     for (int i = 0; i < 16; i++) begin
       case_counts[i] = '0;
     end
--- a/tb/binner_tb_runs.svh
+++ b/tb/binner_tb_runs.svh
@@ -37,6 +37,66 @@
     close_segment();
   endtask
 
+  // chunk waits
+  // a crossing that waits with no free chunk held or offered adds one every
+  // cycle. counter reads are answered at once, which puts two samples as many
+  // cycles apart as their reads were taken
+  logic [31:0] chunk_waits_read = '0;
+  longint chunk_waits_taken = -1;
+
+  task automatic note_chunk_waits(input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit dropped;
+    axi_read(REG_CHUNK_WAITS, data, response, dropped);
+    if (dropped || response !== OKAY) begin
+      fail($sformatf("%s: read of chunk waits answered %0d", what, response));
+    end
+    chunk_waits_read = data;
+    chunk_waits_taken = ar_taken_cycle;
+  endtask
+
+  task automatic expect_chunk_wait_rise(input string what);
+    logic [31:0] previous;
+    longint since;
+    previous = chunk_waits_read;
+    since = chunk_waits_taken;
+    note_chunk_waits(what);
+    if (chunk_waits_read - previous !== 32'(chunk_waits_taken - since)) begin
+      fail($sformatf("%s: chunk waits rose from %0d to %0d in %0d cycles", what, previous, chunk_waits_read,
+                     chunk_waits_taken - since));
+    end
+    $display("binner_tb: %s: chunk waits rose from %0d to %0d in %0d cycles", what, previous, chunk_waits_read,
+             chunk_waits_taken - since);
+  endtask
+
+  // copies of the kept triangle up to the crossing of the bin that starts
+  // lowest, with no free chunk offered since the last clear or core reset, and
+  // the count's rise while that crossing waits
+  task automatic hold_crossing(input string what);
+    logic [31:0] status;
+    logic [1:0] response;
+    bit dropped;
+    int lowest;
+    lowest = 63;
+    foreach (chosen_keys[k]) begin
+      if (start_slot(chosen_keys[k] / 32 % 32, chosen_keys[k] % 32) < lowest) begin
+        lowest = start_slot(chosen_keys[k] / 32 % 32, chosen_keys[k] % 32);
+      end
+    end
+    for (int k = 0; k < 64 - lowest; k++) begin
+      send_chosen(new_bench_id(), 3);
+    end
+    wait_quiet(64);
+    axi_read(REG_STATUS, status, response, dropped);
+    if (dropped || response !== OKAY || status[4] !== 1'b1) begin
+      fail($sformatf("%s: status %h, expected bit 4 set", what, status));
+    end
+    note_chunk_waits(what);
+    wait_cycles(500);
+    expect_chunk_wait_rise(what);
+  endtask
+
   task automatic start_run(input string name, input longint cycles);
     watchdog_limit = cycles;
     load_case(name);
@@ -64,6 +124,9 @@
       fail($sformatf("the block holds %0d free chunks, more than %0d", held, HELD_POINTERS));
     end
     check_case_lists();
+    if (case_links == 0) begin
+      expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, $sformatf("chunk waits after case %s, which never crosses", case_name));
+    end
   endtask
 
   function automatic real vertex_rate();
@@ -383,6 +446,7 @@
       return;
     end
     run_script(0, first_vertex_line);
+    expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, "chunk waits before the first vertex");
 
     // the first copy shows where the triangle's lists start
     ids.push_back(new_bench_id());
@@ -435,6 +499,7 @@
     if (dropped || response !== OKAY || status[4] !== 1'b1 || status[0] !== 1'b1) begin
       fail($sformatf("status %h while a crossing waits, expected busy and bit 4 set", status));
     end
+    note_chunk_waits("crossing waits");
 
     // the flush waits on the crossing and gives up
     beats = beats_taken;
@@ -448,6 +513,7 @@
     if (beats_taken != beats) begin
       fail("list writes from a flush that was not applied");
     end
+    expect_chunk_wait_rise("across the flush that timed out");
     axi_read(REG_STATUS, status, response, dropped);
     if (dropped || response !== OKAY || status[3] !== 1'b1 || status[4] !== 1'b1) begin
       fail($sformatf("status %h after the drain time-out, expected intake open and bit 4 set", status));
@@ -459,6 +525,11 @@
       fail($sformatf("table read gave up %0d cycles after it was taken, expected %0d", r_taken_cycle - ar_taken_cycle,
                      DRAIN_TIMEOUT));
     end
+    expect_chunk_wait_rise("across the table read that timed out");
+
+    // the counter ignores writes
+    expect_write(REG_CHUNK_WAITS, 32'hffffffff, 4'hf, OKAY, "write of chunk waits");
+    expect_chunk_wait_rise("across a write of chunk waits");
 
     // chunks again: every waiting crossing goes on and keeps its primitive
     chunk_mode = CHUNKS_ALWAYS;
@@ -476,6 +547,7 @@
     if (held > 0 && held_pointers() == 0) begin
       fail($sformatf("no free chunk taken after the clear, although %0d were held before it", held));
     end
+    expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, "chunk waits after the clear that followed the time-outs");
 
     // the pointers offered again are used once
     chunk_mode = CHUNKS_SPACED;
@@ -527,7 +599,11 @@
     if (dropped || response !== OKAY || status[4] !== 1'b1) begin
       fail($sformatf("status %h with every bank at a crossing, expected bit 4 set", status));
     end
+    note_chunk_waits("every bank at a crossing");
+    wait_cycles(300);
+    expect_chunk_wait_rise("with every bank at a crossing");
     expect_write(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear with crossings waiting and hits queued");
+    expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, "chunk waits after the clear with crossings waiting");
 
     // nothing from before the clear may follow it
     chunk_mode = CHUNKS_ALWAYS;
@@ -555,6 +631,7 @@
 
     head_base = 24'h3a5000;
     add_head_base(head_base);
+    chunk_mode = CHUNKS_OFF;
     start_run("small", 150000);
     if (chosen_keys.size() == 0) begin
       fail("case small has no kept triangle before its first access");
@@ -562,6 +639,12 @@
     end
     run_script(0, first_vertex_line);
 
+    // a clear and flush in one command ends a crossing's wait and its count
+    hold_crossing("crossing waits before a clear");
+    expect_write(REG_COMMAND, 32'h3, 4'h1, OKAY, "clear and flush with a crossing waiting");
+    expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, "chunk waits after the clear and flush");
+    chunk_mode = CHUNKS_ALWAYS;
+
     // fill the block while the list port is held
     list_pace = LIST_LOW;
     send_opening(24);
@@ -629,11 +712,20 @@
     bit dropped;
 
     vertex_hold_in_reset = 1'b1;
+    chunk_mode = CHUNKS_OFF;
     start_run("small", 150000);
     if (chosen_keys.size() == 0) begin
       fail("case small has no kept triangle before its first access");
       return;
     end
+
+    // a core reset ends a crossing's wait and its count, and the case starts again
+    run_script(0, first_vertex_line);
+    hold_crossing("crossing waits before a core reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    axi_start_now = 1'b1;
+    expect_read(REG_CHUNK_WAITS, 32'h0, OKAY, "chunk waits in the first cycle after a core reset");
+    chunk_mode = CHUNKS_ALWAYS;
     run_script(0, first_vertex_line);
 
     // a segment table word that the case writes, else a breakpoint
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -73,8 +73,10 @@
 a flush, a configuration write or a clear has been answered, so every earlier entry has been taken by
 the list port. The stall counter is read only right after a clear, when it is 0.
 At the end of ``random`` the testbench itself reads it once more and compares it
-with the stall cycles it has counted since the case's last clear. The status
-register is never read, because its value depends on timing.
+with the stall cycles it has counted since the case's last clear. The chunk-wait
+counter is read only where no chunk crossing has happened since the last clear
+or core reset, when it is 0. The status register is never read, because its
+value depends on timing.
 
 No head chunk of any case lies between 0x800000 and 0xBFFFFF, so free chunks
 can be supplied from that range. The link count in ``count.hex`` covers the
--- a/tests/cases/config/count.hex
+++ b/tests/cases/config/count.hex
@@ -1,4 +1,4 @@
-00000571
+00000577
 000000ef
 00000414
 00000000
--- a/tests/cases/config/script.hex
+++ b/tests/cases/config/script.hex
@@ -3,7 +3,9 @@
 020000001000000000
 020000000400000000
 020002001400000000
-020002003400000000
+020000003400000000
+020002003800000000
+020002003c00000000
 0200020c0000000000
 010000f01000000000
 010000f00000000000
@@ -945,6 +947,9 @@
 0200000944060024cd
 02000009fc071b3cee
 010000f02000000055
+010000f034ffffffff
+020000003400000000
+010002f03800000001
 010002f70000001234
 010002f04000000001
 010000f00400000000
@@ -1139,6 +1144,7 @@
 020000002800000300
 020000002c00000000
 020000003000000000
+020000003400000000
 010000f00c00001420
 010000f00000000003
 030136b348077648f7
