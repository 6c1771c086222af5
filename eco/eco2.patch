--- a/rtl/trk_csr.sv
+++ b/rtl/trk_csr.sv
@@ -38,7 +38,7 @@
   input  logic            ev_restart_timeout
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5254_0101;
+  localparam logic [31:0] ID_VALUE   = 32'h5254_0102;
   localparam int          COUNTERS   = 24;
   localparam logic [31:0] STATUS_USED = 32'h1F1F_1F1F;  // LINK_STATUS bits driven by the link
 
