ECO 1 mutant: a register port reset clears lms_hold, which only a core reset may clear.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_port run must fail.

diff -ruN a/rtl/meq_slice.sv b/rtl/meq_slice.sv
--- a/rtl/meq_slice.sv
+++ b/rtl/meq_slice.sv
@@ -312,6 +312,7 @@
   meq_slice_csr u_csr (
     .clk          (clk),
     .reset        (core_reset[2]),
+    .hold_reset   (handshake_reset),
     .scan_en      (scan_en),
     .write        (csr_write),
     .address      (csr_address),
diff -ruN a/rtl/meq_slice_csr.sv b/rtl/meq_slice_csr.sv
--- a/rtl/meq_slice_csr.sv
+++ b/rtl/meq_slice_csr.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        hold_reset,
   input  logic        scan_en,
 
   // Register access
@@ -89,6 +90,8 @@
       lms_en   <= write_data[1];
       lms_hold <= write_data[5:2];
     end
+    if (hold_reset)
+      lms_hold <= 4'd0;
   end
 
   // EQ_CFG and the delay derived from it
