// Idle check of the branch clock gates, for a bench that binds
// gate_idle_checker to the gate cell and the macros
`timescale 1ns/1ps
package gate_idle;
  import windermere_tb_pkg::bench_fail;

  // Branch gates of the specification's Clocking section, and the macros
  // right behind all but five of them
  localparam int GATE_CELLS = 21 + 2 * windermere_tb_pkg::DUT_LANES;
  localparam int GATED_MACROS = 16 + 2 * windermere_tb_pkg::DUT_LANES;

  bit      window = 1'b0;
  realtime window_start = 0.0;

  // Tallies of the bound checkers
  int cells = 0;
  int macros = 0;
  int live_cells = 0;
  int live_macros = 0;
  int open_gates = 0;

  function automatic void open_window();
    window_start = $realtime;
    window = 1'b1;
  endfunction

  function automatic void close_window();
    window = 1'b0;

    // Armed by the bench that binds the checker
    if (!$test$plusargs("idle_gates"))
      return;

    if (open_gates > 0)
      bench_fail($sformatf("clock edges in the idle window at %0d gate cells or macro clock pins", open_gates));

    // The macro clock pins remain in every netlist, so they show that the
    // checker is bound at all.
    if (macros != GATED_MACROS || live_macros != GATED_MACROS)
      bench_fail($sformatf("idle gate check bound to %0d macros, %0d of them clocked before the window, expected %0d",
                           macros, live_macros, GATED_MACROS));

    // A flat netlist keeps no gate cell instance, and only the macro clock
    // pins are left to watch.
    if (cells == 0)
      $display("idle gate check: no gate cell in this design, %0d macro clock pins closed for %0.1f ns",
               macros, $realtime - window_start);
    else if (cells != GATE_CELLS || live_cells != GATE_CELLS)
      bench_fail($sformatf("idle gate check bound to %0d gate cells, %0d of them clocked in the window, expected %0d",
                           cells, live_cells, GATE_CELLS));
    else
      $display("idle gate check: %0d gate cells and %0d macro clock pins closed for %0.1f ns",
               cells, macros, $realtime - window_start);
  endfunction

endpackage

// A macro has no free clock pin, so its own clock is connected to both
module gate_idle_checker #(
  parameter bit AT_MACRO = 1'b0
) (
  input wire clock,
  input wire gated_clock
);

  bit clocked_in_window = 1'b0;
  bit clocked_before = 1'b0;
  bit reported = 1'b0;

  initial
    if (AT_MACRO)
      gate_idle::macros++;
    else
      gate_idle::cells++;

  // An edge in the time step that opens the window is not judged, since the
  // order against the bench's own process is not defined.
  function automatic bit in_window();
    return gate_idle::window && $realtime > gate_idle::window_start;
  endfunction

  always @(posedge clock)
    if (!AT_MACRO && in_window() && !clocked_in_window) begin
      clocked_in_window = 1'b1;
      gate_idle::live_cells++;
    end

  always @(posedge gated_clock) begin
    if (in_window() && !reported) begin
      reported = 1'b1;
      gate_idle::open_gates++;
      $display("gate open in idle: %m passed a clock edge at %0.3f ns", $realtime);
    end
    if (AT_MACRO && !gate_idle::window && !clocked_before) begin
      clocked_before = 1'b1;
      gate_idle::live_macros++;
    end
  end

endmodule
