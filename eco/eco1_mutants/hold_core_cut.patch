ECO 1 mutant: a core reset leaves lms_hold as it was while a CTRL write is open on the register port.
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
+    .hold_keep    (request_open & request_write & (request_address == 10'h001)),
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
+  input  logic        hold_keep,
   input  logic        scan_en,
 
   // Register access
@@ -82,7 +83,8 @@
     if (reset) begin
       train_en <= 1'b0;
       lms_en   <= 1'b0;
-      lms_hold <= 4'd0;
+      if (~hold_keep)
+        lms_hold <= 4'd0;
     end
     else if (write & (address == ADDR_CTRL)) begin
       train_en <= write_data[0];
