ECO 1 mutant: the lanes take no pilot update for 24 cycles after a CTRL write, so an update due then is lost.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_core run must fail.

diff -ruN a/rtl/meq_slice.sv b/rtl/meq_slice.sv
--- a/rtl/meq_slice.sv
+++ b/rtl/meq_slice.sv
@@ -83,6 +83,7 @@
   logic                 lms_en;
   logic [3:0]           lms_hold;
   logic [3:0]           lane_lms_en;
+  logic [4:0]           ctrl_settle;
   logic [3:0]           out_shift;
   logic [3:0]           mf_shift;
   logic [6:0]           pilot_amp;
@@ -307,7 +308,16 @@
   // ==========================================================================
 
   // Each lane's LMS enable: the common enable, unless the host holds that lane's taps
-  assign lane_lms_en = {4{lms_en}} & ~lms_hold;
+  always_ff @(posedge clk) begin
+    if (core_reset[2])
+      ctrl_settle <= '0;
+    else if (csr_write & (csr_address == 8'h01))
+      ctrl_settle <= 5'd24;
+    else if (ctrl_settle != '0)
+      ctrl_settle <= ctrl_settle - 5'd1;
+  end
+
+  assign lane_lms_en = {4{lms_en & (ctrl_settle == '0)}} & ~lms_hold;
 
   meq_slice_csr u_csr (
     .clk          (clk),
