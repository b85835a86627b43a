--- a/rtl/hdmr.v
+++ b/rtl/hdmr.v
@@ -161,6 +161,7 @@
     ) u_lookup (
         .clk               (gclk_lookup),
         .rst               (rst_core),
+        .scan_en           (scan_en),
         .req_valid         (req_valid),
         .req_tag           (req_tag),
         .req_line          (req_line),
--- a/rtl/lookup.v
+++ b/rtl/lookup.v
@@ -4,6 +4,7 @@
 ) (
     input         clk,
     input         rst,
+    input         scan_en,
     input         req_valid,
     input  [15:0] req_tag,
     input  [33:0] req_line,
@@ -208,13 +209,83 @@
     wire [WAYS-1:0] tag_ce = {WAYS{req_valid | inval_read_go}} | tag_write;
     wire [WAYS-1:0] bias_ce = {WAYS{req_valid}} | bias_write;
 
+    // HELD SETS
+    // A macro output holds its last read while the macro clock is stopped,
+    // so each group is clocked only when its output must change. Any write
+    // clears the group's held set, since the output after a write cycle is
+    // the old word of the written set.
+
+    reg  [7:0] tag_held_set_q;
+    reg        tag_held_valid_q;
+    reg  [7:0] bias_held_set_q;
+    reg        bias_held_valid_q;
+
+    wire [7:0] req_set = req_line[19:12];
+    wire tag_req_new = req_valid & (~tag_held_valid_q | (tag_held_set_q != req_set));
+    wire bias_req_new = req_valid & (~bias_held_valid_q | (bias_held_set_q != req_set));
+    wire tag_any_write = |tag_write;
+
+    // A commit's set read comes only with L0 empty, so it needs its own term
+    wire tag_clk_en = rst | tag_req_new | inval_read_go | tag_any_write;
+    wire bias_clk_en = rst | bias_req_new | install_go;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            tag_held_valid_q <= 1'b0;
+        end else if (tag_req_new) begin
+            tag_held_valid_q <= 1'b1;
+            tag_held_set_q <= req_set;
+        end else if (inval_read_go) begin
+            tag_held_valid_q <= 1'b1;
+            tag_held_set_q <= commit_entry[7:0];
+        end else if (tag_any_write) begin
+            tag_held_valid_q <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            bias_held_valid_q <= 1'b0;
+        end else if (bias_req_new) begin
+            bias_held_valid_q <= 1'b1;
+            bias_held_set_q <= req_set;
+        end else if (install_go) begin
+            bias_held_valid_q <= 1'b0;
+        end
+    end
+
+    // MACRO CLOCK GATES
+    // One gate per macro, opened by scan_en in shift like the regional gates
+
+    wire [WAYS-1:0] tag_clk;
+    wire [WAYS-1:0] bias_clk;
+
+    genvar m;
+    generate
+        for (m = 0; m < WAYS; m = m + 1) begin : g_macro_gate
+            clock_gate u_tag_gate (
+                .clk         (clk),
+                .enable      (tag_clk_en),
+                .test_enable (scan_en),
+                .gclk        (tag_clk[m])
+            );
+
+            clock_gate u_bias_gate (
+                .clk         (clk),
+                .enable      (bias_clk_en),
+                .test_enable (scan_en),
+                .gclk        (bias_clk[m])
+            );
+        end
+    endgenerate
+
     // TAG AND BIAS MACROS
 
     wire [31:0] tag_rdata [0:WAYS-1];
     wire [63:0] bias_rdata [0:WAYS-1];
 
     ram_tag u_tag0 (
-        .clk   (clk),
+        .clk   (tag_clk[0]),
         .ce    (tag_ce[0]),
         .we    (tag_write[0]),
         .addr  (port_set),
@@ -223,7 +294,7 @@
     );
 
     ram_tag u_tag1 (
-        .clk   (clk),
+        .clk   (tag_clk[1]),
         .ce    (tag_ce[1]),
         .we    (tag_write[1]),
         .addr  (port_set),
@@ -232,7 +303,7 @@
     );
 
     ram_tag u_tag2 (
-        .clk   (clk),
+        .clk   (tag_clk[2]),
         .ce    (tag_ce[2]),
         .we    (tag_write[2]),
         .addr  (port_set),
@@ -241,7 +312,7 @@
     );
 
     ram_tag u_tag3 (
-        .clk   (clk),
+        .clk   (tag_clk[3]),
         .ce    (tag_ce[3]),
         .we    (tag_write[3]),
         .addr  (port_set),
@@ -250,7 +321,7 @@
     );
 
     ram_bias u_bias0 (
-        .clk   (clk),
+        .clk   (bias_clk[0]),
         .ce    (bias_ce[0]),
         .we    (bias_write[0]),
         .addr  (port_set),
@@ -259,7 +330,7 @@
     );
 
     ram_bias u_bias1 (
-        .clk   (clk),
+        .clk   (bias_clk[1]),
         .ce    (bias_ce[1]),
         .we    (bias_write[1]),
         .addr  (port_set),
@@ -268,7 +339,7 @@
     );
 
     ram_bias u_bias2 (
-        .clk   (clk),
+        .clk   (bias_clk[2]),
         .ce    (bias_ce[2]),
         .we    (bias_write[2]),
         .addr  (port_set),
@@ -277,7 +348,7 @@
     );
 
     ram_bias u_bias3 (
-        .clk   (clk),
+        .clk   (bias_clk[3]),
         .ce    (bias_ce[3]),
         .we    (bias_write[3]),
         .addr  (port_set),
