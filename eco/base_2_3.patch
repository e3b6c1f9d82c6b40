release 2.3's AHB slave, the base of release 2.4's layout: the reset response's closing cycle is cancelled only by an address phase at edge 3, not by every transfer that selects the slave there. The Makefile applies it to a copy of rtl/ for the layout's synthesis.
--- a/rtl/mdu_ahb_slave.sv
+++ b/rtl/mdu_ahb_slave.sv
@@ -87,16 +87,16 @@
     end
   end
 
-  // In reset the response is the first ERROR cycle. Unless the slave is
-  // selected with HREADY high at the first edge out of reset, one cycle of
-  // both high then closes it. Every later response is OKAY.
+  // In reset the response is the first ERROR cycle. Unless an address phase
+  // is taken at the first edge out of reset, one cycle of both high then
+  // closes it. Every later response is OKAY.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ahb_hreadyout <= 1'b0;
       ahb_hresp     <= 1'b1;
     end else begin
       ahb_hreadyout <= ~(address_phase & ~ahb_hwrite);
-      ahb_hresp     <= ahb_hresp & ~ahb_hreadyout & ~(ahb_hsel & ahb_hready);
+      ahb_hresp     <= ahb_hresp & ~ahb_hreadyout & ~address_phase;
     end
   end
 
