ECO 1 mutant: a held lane ignores training commits, where a commit must still load its taps.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the commit_phase run must fail.

diff -ruN a/rtl/meq_slice.sv b/rtl/meq_slice.sv
--- a/rtl/meq_slice.sv
+++ b/rtl/meq_slice.sv
@@ -178,7 +178,7 @@
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[9:0]),
-    .tl_commit      (tl_commit),
+    .tl_commit      (tl_commit & ~lms_hold[0]),
     .rb_index       (rb_index),
     .rb_data        (rb_data[9:0]),
     .eq_data        (lane_data[31:0])
@@ -202,7 +202,7 @@
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[19:10]),
-    .tl_commit      (tl_commit),
+    .tl_commit      (tl_commit & ~lms_hold[1]),
     .rb_index       (rb_index),
     .rb_data        (rb_data[19:10]),
     .eq_data        (lane_data[63:32])
@@ -226,7 +226,7 @@
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[29:20]),
-    .tl_commit      (tl_commit),
+    .tl_commit      (tl_commit & ~lms_hold[2]),
     .rb_index       (rb_index),
     .rb_data        (rb_data[29:20]),
     .eq_data        (lane_data[95:64])
@@ -250,7 +250,7 @@
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[39:30]),
-    .tl_commit      (tl_commit),
+    .tl_commit      (tl_commit & ~lms_hold[3]),
     .rb_index       (rb_index),
     .rb_data        (rb_data[39:30]),
     .eq_data        (lane_data[127:96])
