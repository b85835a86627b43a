--- a/rtl/link_in.v
+++ b/rtl/link_in.v
@@ -46,28 +46,25 @@
     end
 
     // ADMISSION
-    // Shadow of the lookup stages L1 and L2, plus one more cycle for the
-    // push into the skid queue because skid_free may still show the queue
-    // as it was before that push.
+    // Shadow of the lookup stages L1 and L2. A request in L2 is written into
+    // the skid queue at the end of that cycle, and skid_free counts it from
+    // the next cycle on, so no later stage is counted.
     reg l1_valid_q;
     reg l2_valid_q;
-    reg push_valid_q;
 
     always @(posedge clk) begin
         if (rst) begin
             l1_valid_q <= 1'b0;
             l2_valid_q <= 1'b0;
-            push_valid_q <= 1'b0;
         end else begin
             l1_valid_q <= req_valid_q;
             l2_valid_q <= l1_valid_q;
-            push_valid_q <= l2_valid_q;
         end
     end
 
     // The current ready may still capture a request this cycle, and the new
     // ready admits one more, so both are counted against the free places.
-    wire [2:0] in_flight = {2'b00, req_valid_q} + {2'b00, l1_valid_q} + {2'b00, l2_valid_q} + {2'b00, push_valid_q} + {2'b00, ready_q};
+    wire [2:0] in_flight = {2'b00, req_valid_q} + {2'b00, l1_valid_q} + {2'b00, l2_valid_q} + {2'b00, ready_q};
     wire [3:0] needed = {1'b0, in_flight} + 4'd1;
     wire       room = (skid_free >= needed);
 
