// Event pulses and status levels from the core to the fabric
//
// Each event kind has its own toggle handshake. The core flips the toggle for
// a pulse, and the fabric turns every change of the synchronized toggle into
// one event and returns the toggle as its acknowledge. Pulses that arrive
// while a toggle is unacknowledged are kept in a pending flag and sent next,
// so events of one kind may merge but are never lost.
module event_crossing #(
  parameter int EVENTS = 5,
  parameter int LEVELS = 2
) (
  // Core side
  input  logic              clk,
  input  logic              core_hold,
  input  logic [EVENTS-1:0] core_event,
  input  logic [LEVELS-1:0] core_level,

  // Fabric side
  input  logic              hclk,
  input  logic              fabric_hold,
  output logic [EVENTS-1:0] fabric_event,
  output logic [LEVELS-1:0] fabric_level
);

  logic [EVENTS-1:0] toggle_q;
  logic [EVENTS-1:0] pending_q;
  logic [EVENTS-1:0] acknowledge;
  logic [EVENTS-1:0] idle;
  logic [EVENTS-1:0] outstanding;
  logic [EVENTS-1:0] arrived;
  logic [EVENTS-1:0] seen_q;
  logic [LEVELS-1:0] level_q;

  // Core side toggles
  assign idle = ~(toggle_q ^ acknowledge);
  assign outstanding = pending_q | core_event;

  always_ff @(posedge clk) begin
    if (core_hold) begin
      toggle_q <= '0;
      pending_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ (idle & outstanding);
      pending_q <= outstanding & ~idle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_hold) begin
      level_q <= '0;
    end else begin
      level_q <= core_level;
    end
  end

  // Fabric side edge detection
  always_ff @(posedge hclk) begin
    if (fabric_hold) begin
      seen_q <= '0;
    end else begin
      seen_q <= arrived;
    end
  end

  assign fabric_event = (arrived ^ seen_q) & {EVENTS{!fabric_hold}};

  // Synchronizers
  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    synchronizer #(
      .STAGES(3)
    ) u_event_sync (
      .clk(hclk),
      .clear(fabric_hold),
      .data_in(toggle_q[i]),
      .data_out(arrived[i])
    );

    synchronizer #(
      .STAGES(3)
    ) u_acknowledge_sync (
      .clk(clk),
      .clear(core_hold),
      .data_in(seen_q[i]),
      .data_out(acknowledge[i])
    );
  end

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    synchronizer #(
      .STAGES(2)
    ) u_level_sync (
      .clk(hclk),
      .clear(fabric_hold),
      .data_in(level_q[i]),
      .data_out(fabric_level[i])
    );
  end

endmodule
