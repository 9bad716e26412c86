ECO 1 mutant: the port raises its request from the rp_req pin alone, without its register, so a CTRL write whose request rises with a register port reset is performed, where it must be lost.
make eco1-bench-mutants applies it (patch -p1) to a copy of the patched RTL; the reset_transfer run must fail.

diff -ruN a/rtl/meq_slice_port_rp.sv b/rtl/meq_slice_port_rp.sv
--- a/rtl/meq_slice_port_rp.sv
+++ b/rtl/meq_slice_port_rp.sv
@@ -88,7 +88,7 @@
       rp_ack        <= 1'b0;
     end
     else if (idle) begin
-      request_level <= request_pin & rp_req & ~acknowledge_sync;
+      request_level <= rp_req & ~acknowledge_sync;
       request_held  <= 1'b1;
     end
     else if (~rp_ack) begin
