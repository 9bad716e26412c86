ECO 1 mutant: lms_hold leaves a core reset 32 clk cycles after the rest of CTRL, so a CTRL write taken just after the reset, as one whose request stays high through it, loses its hold bits.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_transfer run must fail.

diff -ruN a/rtl/meq_slice_csr.sv b/rtl/meq_slice_csr.sv
--- a/rtl/meq_slice_csr.sv
+++ b/rtl/meq_slice_csr.sv
@@ -66,6 +66,7 @@
   logic [15:0]       commits;
   logic [15:0]       frames;
   logic [7:0]        metal_revision;
+  logic [5:0]        hold_reset_tail;
 
   // lag_offset check
   // A write whose offset gives an odd sum or a delay outside 0 to 7 leaves
@@ -79,6 +80,13 @@
 
   // CTRL
   always_ff @(posedge clk) begin
+    if (reset)
+      hold_reset_tail <= 6'd32;
+    else if (hold_reset_tail != 6'd0)
+      hold_reset_tail <= hold_reset_tail - 6'd1;
+  end
+
+  always_ff @(posedge clk) begin
     if (reset) begin
       train_en <= 1'b0;
       lms_en   <= 1'b0;
@@ -87,7 +95,7 @@
     else if (write & (address == ADDR_CTRL)) begin
       train_en <= write_data[0];
       lms_en   <= write_data[1];
-      lms_hold <= write_data[5:2];
+      lms_hold <= hold_reset_tail != 6'd0 ? 4'd0 : write_data[5:2];
     end
   end
 
