--- a/rtl/agg_egress.sv
+++ b/rtl/agg_egress.sv
@@ -1,6 +1,9 @@
 // Result FIFO: an output register with 15 more entries behind it.
 // A result goes straight to the output register when nothing waits ahead of
 // it, and to the store otherwise. Every transfer returns a credit to dispatch.
+// Results leave in the order they arrive, so the sequence bit (result bit
+// 143) is given to each result on entry, from a register that toggles with
+// every arrival.
 module agg_egress (
   input logic clk,
   input logic rst,
@@ -28,6 +31,8 @@
   logic to_output;
   logic to_store;
   logic from_store;
+  logic sequence_bit;
+  logic [143:0] arriving;
 
   always_ff @(posedge clk) begin
     rst_local <= rst;
@@ -51,6 +56,19 @@
     end
   end
 
+  // sequence bit
+  // It is reset over the same edges as res_valid, so that a result that
+  // arrives while the FIFO empties is not counted.
+  always_ff @(posedge clk) begin
+    if (rst | rst_local) begin
+      sequence_bit <= 1'b0;
+    end else if (result_valid) begin
+      sequence_bit <= ~sequence_bit;
+    end
+  end
+
+  assign arriving = {sequence_bit, result_data[142:0]};
+
   // The output register's clock runs while a result waits on either side of
   // it. Its loads are a subset of those edges, so the select stays.
   logic output_clk;
@@ -66,7 +84,7 @@
     if (from_store) begin
       res_data <= store[read_pointer];
     end else if (to_output) begin
-      res_data <= result_data;
+      res_data <= arriving;
     end
   end
 
@@ -99,7 +117,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      store[e] <= result_data;
+      store[e] <= arriving;
     end
   end
 
