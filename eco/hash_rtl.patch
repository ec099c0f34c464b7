--- a/rtl/top/mcfe_route.sv
+++ b/rtl/top/mcfe_route.sv
@@ -39,10 +39,11 @@
   logic [7:0]           lookup_word;
 
   assign line_address = rx_req_hdr[RQ_ADDR_LSB +: LINE_ADDR_BITS];
-  assign channel = line_address[1:0] ^ line_address[7:6] ^ line_address[13:12] ^ line_address[19:18] ^ line_address[25:24];
+  assign channel = line_address[1:0] ^ line_address[7:6] ^ line_address[13:12] ^ line_address[19:18] ^ line_address[25:24]
+                 ^ line_address[27:26] ^ line_address[29:28];
   assign channel_select = 4'b0001 << channel;
   assign column = line_address[8:2];
-  assign bank = line_address[13:9] ^ line_address[18:14];
+  assign bank = line_address[13:9] ^ line_address[18:14] ^ {1'b0, line_address[29:26]};
   assign row = line_address[29:14];
   assign lookup_sram = line_address[16:15];
   assign lookup_word = line_address[24:17];
