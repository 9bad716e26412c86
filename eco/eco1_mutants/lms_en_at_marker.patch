ECO 1 mutant: each lane takes lms_en only at a frame marker, so a change within a frame is missed.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the commit_phase run must fail.

diff -ruN a/rtl/meq_slice.sv b/rtl/meq_slice.sv
--- a/rtl/meq_slice.sv
+++ b/rtl/meq_slice.sv
@@ -83,6 +83,7 @@
   logic                 lms_en;
   logic [3:0]           lms_hold;
   logic [3:0]           lane_lms_en;
+  logic                 frame_lms_en;
   logic [3:0]           out_shift;
   logic [3:0]           mf_shift;
   logic [6:0]           pilot_amp;
@@ -307,7 +308,14 @@
   // ==========================================================================
 
   // Each lane's LMS enable: the common enable, unless the host holds that lane's taps
-  assign lane_lms_en = {4{lms_en}} & ~lms_hold;
+  always_ff @(posedge clk) begin
+    if (core_reset[2])
+      frame_lms_en <= 1'b0;
+    else if (beat_valid & beat_frame)
+      frame_lms_en <= lms_en;
+  end
+
+  assign lane_lms_en = {4{frame_lms_en}} & ~lms_hold;
 
   meq_slice_csr u_csr (
     .clk          (clk),
