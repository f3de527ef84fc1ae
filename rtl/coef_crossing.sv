// Coefficient access from the fabric to the keystone pass and back
//
// The fabric holds the phase, pair, write flag and fourth tap pair (the other
// three pairs stay in the staging register) and flips the request toggle. The
// core loads the request when it sees the toggle change and pulses
// coef_request. When the keystone pass answers, the core keeps the answer in
// a register and flips its acknowledge toggle, and the fabric loads the answer
// once it sees that change.
module coef_crossing (
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_hold,
  input  logic        start,
  input  logic        write,
  input  logic [6:0]  phase,
  input  logic [1:0]  pair,
  input  logic [23:0] last_taps,
  input  logic [71:0] staged_taps,
  output logic        busy,
  output logic        answer,
  output logic        answer_refused,
  output logic [23:0] answer_taps,

  // Core side
  input  logic        clk,
  input  logic        core_hold,
  output logic        coef_request,
  output logic        coef_write,
  output logic [6:0]  coef_phase,
  output logic [1:0]  coef_pair,
  output logic [95:0] coef_taps,
  input  logic        coef_done,
  input  logic        coef_refused,
  input  logic [23:0] coef_read_taps
);

  logic        write_q;
  logic [6:0]  phase_q;
  logic [1:0]  pair_q;
  logic [23:0] last_taps_q;
  logic        request_q;
  logic        busy_q;
  logic        answer_q;
  logic        acknowledge;
  logic        returned;
  logic        answer_refused_q;
  logic [23:0] answer_taps_q;

  logic        request;
  logic        seen_q;
  logic        load_q;
  logic        arrived;
  logic        finished;
  logic        coef_request_q;
  logic        in_flight_q;
  logic        acknowledge_q;
  logic        coef_write_q;
  logic [6:0]  coef_phase_q;
  logic [1:0]  coef_pair_q;
  logic [95:0] coef_taps_q;
  logic        response_refused_q;
  logic [23:0] response_taps_q;

  // Fabric side request
  always_ff @(posedge hclk) begin
    if (start) begin
      write_q <= write;
      phase_q <= phase;
      pair_q <= pair;
      last_taps_q <= last_taps;
    end
  end

  assign returned = busy_q && (request_q == acknowledge) && !fabric_hold;

  always_ff @(posedge hclk) begin
    if (fabric_hold) begin
      request_q <= 1'b0;
      busy_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= !request_q;
      end
      busy_q <= start || (busy_q && !returned);
      answer_q <= returned;
    end
  end

  // Fabric side answer
  always_ff @(posedge hclk) begin
    if (returned) begin
      answer_refused_q <= response_refused_q;
      answer_taps_q <= response_taps_q;
    end
  end

  assign busy = busy_q;
  assign answer = answer_q;
  assign answer_refused = answer_refused_q;
  assign answer_taps = answer_taps_q;

  // Core side request
  // The request is loaded one cycle after it is seen, from a flop, to keep
  // the enable of the wide request register shallow.
  assign arrived = (request ^ seen_q) && !core_hold;
  assign finished = in_flight_q && coef_done;

  always_ff @(posedge clk) begin
    if (core_hold) begin
      seen_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      seen_q <= request;
      load_q <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      coef_write_q <= write_q;
      coef_phase_q <= phase_q;
      coef_pair_q <= pair_q;
      coef_taps_q <= {last_taps_q, staged_taps};
    end
  end

  always_ff @(posedge clk) begin
    if (core_hold) begin
      coef_request_q <= 1'b0;
      in_flight_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      coef_request_q <= load_q;
      in_flight_q <= load_q || (in_flight_q && !coef_done);
      if (finished) begin
        acknowledge_q <= !acknowledge_q;
      end
    end
  end

  // Core side answer
  always_ff @(posedge clk) begin
    if (finished) begin
      response_refused_q <= coef_refused;
      response_taps_q <= coef_read_taps;
    end
  end

  assign coef_request = coef_request_q;
  assign coef_write = coef_write_q;
  assign coef_phase = coef_phase_q;
  assign coef_pair = coef_pair_q;
  assign coef_taps = coef_taps_q;

  // Synchronizers
  synchronizer #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .clear(core_hold),
    .data_in(request_q),
    .data_out(request)
  );

  synchronizer #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk(hclk),
    .clear(fabric_hold),
    .data_in(acknowledge_q),
    .data_out(acknowledge)
  );

endmodule
