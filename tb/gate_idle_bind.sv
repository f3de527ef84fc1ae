// Idle gate checker in every gate cell and window or coefficient macro
`timescale 1ns/1ps

// The main bench never reaches inside the design, so only the extra idle
// gate bench of the sign-off configuration reads this file.
bind ICGx1_ASAP7_75t_R gate_idle_checker #(.AT_MACRO(1'b0)) u_idle_check (.clock(CLK), .gated_clock(GCLK));
bind fakeram_256x64 gate_idle_checker #(.AT_MACRO(1'b1)) u_idle_check (.clock(clk), .gated_clock(clk));
bind fakeram7_128x64 gate_idle_checker #(.AT_MACRO(1'b1)) u_idle_check (.clock(clk), .gated_clock(clk));
