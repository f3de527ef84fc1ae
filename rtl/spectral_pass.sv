// Spectral pass
//
// Each sample is rotated by a phasor that is quadratic in bin. The phase
// generator and one CORDIC per lane run ahead of the samples and park phasors
// in a 16-entry store per lane, so a beat meets its phasor as it leaves the
// input skid. From the accepting edge a beat takes six cycles to the output:
// the input skid, five lane stages and the output skid. With one lane the
// lane and its CORDIC take the even and then the odd sample of each beat, so
// a beat takes two cycles and reaches the output one cycle later.
module spectral_pass
  import windermere_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  config_set_t core_set,
  input  logic        core_set_commit,

  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tlast,
  input  logic        in_tuser,

  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        out_tuser,

  output logic        ks_set_push,
  output ks_set_t     ks_set_data,
  input  logic        ks_set_full,

  output logic        frame_done,
  output logic        framing_error,
  output logic        busy
);

  // Issue to store write: phase register, eight CORDIC stages, CORDIC output,
  // and at one lane the cycle of the odd phase
  localparam int PHASOR_LATENCY = LANES == 1 ? 11 : 10;

  logic        phasor_clk;
  logic        lane_clk;
  logic        phasor_clock_enable;
  logic        lane_clock_enable;

  logic        accept;
  logic        in_ready;
  logic        skid_in_ready;
  logic        beat_keep;
  logic        beat_first;
  logic        beat_last;
  logic        beat_frame_end;
  logic        skid_valid;
  logic        skid_pop;
  logic [67:0] skid_data;

  logic        generator_restart;
  logic        generator_issue;
  logic        generator_frame_end;
  logic [23:0] phase [2];
  logic        phasor_write;
  logic [3:0]  phasor_write_address;
  logic [3:0]  phasor_read_address;

  logic        advance;
  logic        lane_odd;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic        lane_frame_end;
  logic [63:0] lane_result;
  logic [66:0] out_data;

  // Branch clock gates
  clock_gate u_phasor_gate (
    .clk(clk),
    .enable(phasor_clock_enable),
    .test_enable(scan_en),
    .gated_clk(phasor_clk)
  );

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Input skid (S0), with the flags decided at the accepting edge
  stream_skid #(
    .WIDTH(68)
  ) u_in_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(accept),
    .in_ready(skid_in_ready),
    .in_data({beat_keep, beat_first, beat_last, beat_frame_end, in_tdata}),
    .out_valid(skid_valid),
    .out_ready(skid_pop),
    .out_data(skid_data)
  );

  assign in_tready = in_ready;

  // Control
  sp_ctrl #(
    .LANES(LANES),
    .PHASOR_LATENCY(PHASOR_LATENCY)
  ) u_ctrl (
    .clk(clk),
    .phasor_clk(phasor_clk),
    .lane_clk(lane_clk),
    .reset(reset),
    .core_set(core_set),
    .core_set_commit(core_set_commit),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .in_ready(in_ready),
    .accept(accept),
    .beat_keep(beat_keep),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_frame_end(beat_frame_end),
    .skid_valid(skid_valid),
    .skid_keep(skid_data[67]),
    .skid_first(skid_data[66]),
    .skid_last(skid_data[65]),
    .skid_frame_end(skid_data[64]),
    .skid_pop(skid_pop),
    .generator_restart(generator_restart),
    .generator_issue(generator_issue),
    .generator_frame_end(generator_frame_end),
    .phasor_write(phasor_write),
    .phasor_write_address(phasor_write_address),
    .phasor_read_address(phasor_read_address),
    .advance(advance),
    .lane_odd(lane_odd),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_frame_end(lane_frame_end),
    .out_valid(out_tvalid),
    .out_ready(out_tready),
    .out_frame_end(out_data[66]),
    .ks_set_push(ks_set_push),
    .ks_set_data(ks_set_data),
    .ks_set_full(ks_set_full),
    .phasor_clock_enable(phasor_clock_enable),
    .lane_clock_enable(lane_clock_enable),
    .frame_done(frame_done),
    .framing_error(framing_error),
    .busy(busy)
  );

  // Phase generator
  sp_phase_gen u_phase_gen (
    .clk(phasor_clk),
    .reset(reset),
    .core_set(core_set),
    .restart(generator_restart),
    .issue(generator_issue),
    .frame_end(generator_frame_end),
    .phase_even(phase[0]),
    .phase_odd(phase[1])
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] cordic_phase;
    logic [15:0] cordic_cosine;
    logic [15:0] cordic_sine;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [31:0] lane_sample;
    logic [15:0] lane_cosine;
    logic [15:0] lane_sine;
    logic [31:0] result;

    sp_cordic u_cordic (
      .clk(phasor_clk),
      .phase(cordic_phase),
      .cosine(cordic_cosine),
      .sine(cordic_sine)
    );

    sp_phasor_fifo u_fifo (
      .clk(phasor_clk),
      .write(phasor_write),
      .write_address(phasor_write_address),
      .write_cosine(cordic_cosine),
      .write_sine(cordic_sine),
      .read_address(phasor_read_address),
      .read_cosine(cosine),
      .read_sine(sine)
    );

    sp_lane u_lane (
      .clk(lane_clk),
      .advance(advance),
      .sample(lane_sample),
      .cosine(lane_cosine),
      .sine(lane_sine),
      .result(result)
    );

    if (LANES == 1) begin : g_serial
      // The CORDIC takes the even phase in the cycle after the issue and the
      // odd phase one cycle later. The even phasor waits a cycle in a register
      // and goes into u_even_fifo as the odd one goes into u_fifo.
      logic        even_turn_q;
      logic        odd_turn_q;
      logic [23:0] odd_phase_q;
      logic [15:0] even_cosine_q;
      logic [15:0] even_sine_q;
      logic [15:0] even_cosine;
      logic [15:0] even_sine;
      logic [31:0] odd_sample_q;
      logic [15:0] odd_cosine_q;
      logic [15:0] odd_sine_q;
      logic [31:0] even_result_q;

      always_ff @(posedge phasor_clk) begin
        even_turn_q <= generator_issue;
        odd_turn_q <= even_turn_q;
        odd_phase_q <= phase[1];
        even_cosine_q <= cordic_cosine;
        even_sine_q <= cordic_sine;
      end

      assign cordic_phase = odd_turn_q ? odd_phase_q : phase[0];

      sp_phasor_fifo u_even_fifo (
        .clk(phasor_clk),
        .write(phasor_write),
        .write_address(phasor_write_address),
        .write_cosine(even_cosine_q),
        .write_sine(even_sine_q),
        .read_address(phasor_read_address),
        .read_cosine(even_cosine),
        .read_sine(even_sine)
      );

      // The beat's odd sample and phasor are kept at the pop, since the skid
      // and the store move on, and enter the lane at the next advance.
      always_ff @(posedge lane_clk) begin
        if (!lane_odd) begin
          odd_sample_q <= skid_data[63:32];
          odd_cosine_q <= cosine;
          odd_sine_q <= sine;
        end
        if (advance) begin
          even_result_q <= result;
        end
      end

      assign lane_sample = lane_odd ? odd_sample_q : skid_data[31:0];
      assign lane_cosine = lane_odd ? odd_cosine_q : even_cosine;
      assign lane_sine = lane_odd ? odd_sine_q : even_sine;
      assign lane_result = {result, even_result_q};
    end else begin : g_parallel
      assign cordic_phase = phase[lane];
      assign lane_sample = skid_data[32*lane +: 32];
      assign lane_cosine = cosine;
      assign lane_sine = sine;
      assign lane_result[32*lane +: 32] = result;
    end
  end

  // Output skid (S6); the lanes advance on its registered ready
  stream_skid #(
    .WIDTH(67)
  ) u_out_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(lane_valid),
    .in_ready(advance),
    .in_data({lane_frame_end, lane_first, lane_last, lane_result}),
    .out_valid(out_tvalid),
    .out_ready(out_tready),
    .out_data(out_data)
  );

  assign out_tdata = out_data[63:0];
  assign out_tuser = out_data[65];
  assign out_tlast = out_data[64];

  // The port ready and the skid's own ready track the same occupancy
  assert property (@(posedge clk) disable iff (reset !== 1'b0) in_ready |-> skid_in_ready);

endmodule
