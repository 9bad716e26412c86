ECO 1 mutant: a core reset leaves lms_hold as it was, where it must clear it.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_core run must fail.

diff -ruN a/rtl/meq_slice_csr.sv b/rtl/meq_slice_csr.sv
--- a/rtl/meq_slice_csr.sv
+++ b/rtl/meq_slice_csr.sv
@@ -82,7 +82,6 @@
     if (reset) begin
       train_en <= 1'b0;
       lms_en   <= 1'b0;
-      lms_hold <= 4'd0;
     end
     else if (write & (address == ADDR_CTRL)) begin
       train_en <= write_data[0];
