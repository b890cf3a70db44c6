--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -80,6 +80,7 @@
   localparam logic [3:0] REG_ENTRIES = 4'hA;
   localparam logic [3:0] REG_LINKS = 4'hB;
   localparam logic [3:0] REG_STALLS = 4'hC;
+  localparam logic [3:0] REG_CHUNK_WAITS = 4'hD;
 
   // the drain looks at intake_stopped and the idle inputs only after the hold
   // has been up this long, so that a stop seen before the hold went up is
@@ -111,6 +112,7 @@
   logic [31:0] entries;
   logic [31:0] links;
   logic [31:0] stalls;
+  logic [31:0] chunk_waits;
 
   // reset edge
   // nothing new starts once the first reset stage is low, but an access that
@@ -204,7 +206,7 @@
           offer_action = ACTION_HEAD;
           offer_deferred = access_write;
         end
-        REG_STATUS, REG_TRIANGLES, REG_CULLED, REG_ENTRIES, REG_LINKS, REG_STALLS: begin
+        REG_STATUS, REG_TRIANGLES, REG_CULLED, REG_ENTRIES, REG_LINKS, REG_STALLS, REG_CHUNK_WAITS: begin
           offer_deferred = 1'b0;
         end
         default: begin
@@ -233,6 +235,7 @@
         REG_ENTRIES: read_word = entries;
         REG_LINKS: read_word = links;
         REG_STALLS: read_word = stalls;
+        REG_CHUNK_WAITS: read_word = chunk_waits;
         default: read_word = '0;
       endcase
     end
@@ -570,4 +573,13 @@
     .count    (stalls)
   );
 
+  event_counter u_chunk_waits (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .test_en  (test_en),
+    .clear    (counter_clear),
+    .increment({1'b0, chunk_wait_q}),
+    .count    (chunk_waits)
+  );
+
 endmodule
