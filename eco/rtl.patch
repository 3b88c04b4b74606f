--- a/rtl/ahb_register_side.sv
+++ b/rtl/ahb_register_side.sv
@@ -215,15 +215,25 @@
         end
     end
 
+    // event counters
+    // A clear keeps the count of its own cycle, so no event is lost, and a full counter holds until it is cleared.
+    logic clear_counts;
+
+    assign clear_counts = register_write && command_address[7:0] == 8'h00 && command_data[1];
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             headers <= '0;
             misses <= '0;
             aborts <= '0;
+        end else if (clear_counts) begin
+            headers <= 16'(count_header);
+            misses <= 16'(count_miss);
+            aborts <= 16'(count_abort);
         end else begin
-            headers <= headers + 16'(count_header);
-            misses <= misses + 16'(count_miss);
-            aborts <= aborts + 16'(count_abort);
+            headers <= headers + 16'(count_header && headers != 16'hFFFF);
+            misses <= misses + 16'(count_miss && misses != 16'hFFFF);
+            aborts <= aborts + 16'(count_abort && aborts != 16'hFFFF);
         end
     end
 
