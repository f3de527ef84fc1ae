--- a/tb/windermere_tb.sv
+++ b/tb/windermere_tb.sv
@@ -79,11 +79,7 @@
 
   // The default build passes no parameter, so the same bench takes a flat
   // netlist whose top has none.
-`ifdef BENCH_LANES_1
-  windermere #(.LANES(1)) dut (
-`else
   windermere dut (
-`endif
     .clk(clk),
     .hclk(hclk),
     .rst_n(rst_n),
--- a/tb/windermere_tb_pkg.sv
+++ b/tb/windermere_tb_pkg.sv
@@ -2,12 +2,9 @@
 `timescale 1ns/1ps
 package windermere_tb_pkg;
 
-  // Lanes of the design under test
-`ifdef BENCH_LANES_1
+  // Lanes of the design under test: the one-lane derivative, whose RTL has
+  // LANES = 1 as its default
   localparam int DUT_LANES = 1;
-`else
-  localparam int DUT_LANES = 2;
-`endif
 
   // Limits of the timing figures
   localparam int CHIRP_CYCLES_LIMIT = 512 / DUT_LANES;
