--- a/rtl/windermere.sv
+++ b/rtl/windermere.sv
@@ -2,7 +2,7 @@
 module windermere
   import windermere_pkg::*;
 #(
-  parameter int LANES = 2
+  parameter int LANES = 1
 ) (
   input  logic        clk,
   input  logic        hclk,
