ECO 1 mutant: a register port reset that cuts a CTRL access clears lms_hold, which it must leave as it is.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_transfer run must fail.

diff -ruN a/rtl/meq_slice.sv b/rtl/meq_slice.sv
--- a/rtl/meq_slice.sv
+++ b/rtl/meq_slice.sv
@@ -83,6 +83,7 @@
   logic                 lms_en;
   logic [3:0]           lms_hold;
   logic [3:0]           lane_lms_en;
+  logic                 request_open;
   logic [3:0]           out_shift;
   logic [3:0]           mf_shift;
   logic [6:0]           pilot_amp;
@@ -309,9 +310,16 @@
   // Each lane's LMS enable: the common enable, unless the host holds that lane's taps
   assign lane_lms_en = {4{lms_en}} & ~lms_hold;
 
+  meq_sync u_sync_open (
+    .clk (clk),
+    .d   (request_level),
+    .q   (request_open)
+  );
+
   meq_slice_csr u_csr (
     .clk          (clk),
     .reset        (core_reset[2]),
+    .hold_clear   (handshake_reset & request_open & (csr_address == 8'h01)),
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
+  input  logic        hold_clear,
   input  logic        scan_en,
 
   // Register access
@@ -89,6 +90,8 @@
       lms_en   <= write_data[1];
       lms_hold <= write_data[5:2];
     end
+    if (hold_clear)
+      lms_hold <= 4'd0;
   end
 
   // EQ_CFG and the delay derived from it
