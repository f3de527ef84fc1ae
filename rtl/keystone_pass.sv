// Keystone pass: window writer, position generator, reads, crossbar and lanes
//
// Input chirps are written into sixteen window banks, one chirp a bank. For
// every output beat the reader issues one read of word i in up to nine
// consecutive banks and of each lane's coefficient pair, the crossbar picks
// each lane's eight taps, and the lanes form the interpolated samples. The
// pipeline from the issue stage to the output buffer never stalls, and
// reads are only issued while the buffer has room for every beat in flight.
// With one lane each beat is read twice, once for each sample, and the port
// takes a beat at most every other cycle to match.
module keystone_pass
  import windermere_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  config_set_t core_set,
  input  logic        core_set_commit,

  // Sets from the spectral pass
  input  logic        ks_set_push,
  input  ks_set_t     ks_set_data,
  output logic        ks_set_full,

  // Streams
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

  // Coefficient access
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [6:0]  coef_phase,
  input  logic [1:0]  coef_pair,
  input  logic [95:0] coef_taps,
  output logic        coef_done,
  output logic        coef_refused,
  output logic [23:0] coef_read_taps,

  // Events
  output logic        frame_done,
  output logic        framing_error,
  output logic        range_error,
  output logic        busy
);

  localparam int OUT_DEPTH = 11;
  localparam int SET_WIDTH = 111;
  localparam int FRAME_WIDTH = 127;

  // Control
  logic enable;
  logic abort_start;
  logic abort;
  logic set_flush;
  logic activity;

  // Branch clocks
  logic writer_need;
  logic reader_need;
  logic lanes_need;
  logic writer_enable;
  logic reader_enable;
  logic lanes_enable;
  logic writer_clk;
  logic reader_clk;
  logic lanes_clk;

  // Input skid
  logic        skid_in_ready;
  logic        skid_valid;
  logic        skid_ready;
  logic [65:0] skid_data;
  logic        in_handshake;

  // Set queues
  logic                   set_valid;
  ks_set_t                set_head;
  logic                   set_pop;
  logic                   frame_full;
  logic                   frame_push;
  logic [39:0]            frame_slope;
  logic [FRAME_WIDTH-1:0] frame_entry;
  logic                   frame_valid;
  logic [FRAME_WIDTH-1:0] frame_head;
  logic                   frame_pop;

  // Writer
  logic        write_enable;
  logic [3:0]  write_bank;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        chirp_done;
  logic [7:0]  written_chirp;
  logic [15:0] bank_expected;
  logic        writer_in_frame;

  // Positions
  logic            advance;
  logic            beat_next;
  logic            beat_valid;
  logic [1:0][7:0] beat_integer;
  logic [1:0][6:0] beat_phase;
  logic [6:0]      beat_chirp;
  logic [7:0]      beat_word;
  logic [7:0]      beat_low;
  logic [7:0]      beat_high;
  logic [7:0]      beat_base;
  logic            beat_last;
  logic            beat_first;
  logic            beat_frame_end;
  logic            generator_active;

  // Reads
  logic [7:0]      read_floor;
  logic            issue;
  logic [15:0]     issue_banks;
  logic            read_valid;
  logic [15:0]     read_banks;
  logic [7:0]      read_word;
  logic [LANES-1:0][6:0] read_phase;
  logic [LANES-1:0][3:0] tap_bank;
  logic [LANES-1:0][7:0] tap_mask;
  logic            tap_odd;
  logic            result_valid;
  logic            result_even;
  logic            result_last;
  logic            result_first;
  logic            result_frame_end;
  logic            result_taken;
  logic            reader_active;
  logic            out_holding;

  // Coefficient access
  logic                  access_hold;
  logic                  access_select;
  logic                  access_read;
  logic                  access_write;
  logic [6:0]            access_phase;
  logic [95:0]           access_taps;
  logic [LANES-1:0][1:0][63:0] coef_data;
  logic [1:0][47:0]      access_data;

  // Datapath
  logic [15:0][63:0]     bank_data;
  logic [LANES-1:0][7:0][31:0] tap_sample;
  logic [LANES-1:0][31:0] lane_result;
  logic [63:0]           beat_result;
  logic                  in_gap;

  ks_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
    .core_set(core_set),
    .core_set_commit(core_set_commit),
    .enable(enable),
    .abort_start(abort_start),
    .abort(abort),
    .set_flush(set_flush),
    .activity(activity),
    .busy(busy),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_phase(coef_phase),
    .coef_pair(coef_pair),
    .coef_taps(coef_taps),
    .coef_done(coef_done),
    .coef_refused(coef_refused),
    .coef_read_taps(coef_read_taps),
    .access_hold(access_hold),
    .access_select(access_select),
    .access_read(access_read),
    .access_write(access_write),
    .access_phase(access_phase),
    .access_taps(access_taps),
    .access_data(access_data),
    .writer_need(writer_need),
    .reader_need(reader_need),
    .lanes_need(lanes_need),
    .writer_enable(writer_enable),
    .reader_enable(reader_enable),
    .lanes_enable(lanes_enable)
  );

  // Branch clocks
  clock_gate u_writer_gate (
    .clk(clk),
    .enable(writer_enable),
    .test_enable(scan_en),
    .gated_clk(writer_clk)
  );

  clock_gate u_reader_gate (
    .clk(clk),
    .enable(reader_enable),
    .test_enable(scan_en),
    .gated_clk(reader_clk)
  );

  clock_gate u_lanes_gate (
    .clk(clk),
    .enable(lanes_enable),
    .test_enable(scan_en),
    .gated_clk(lanes_clk)
  );

  assign in_handshake = in_tvalid && in_tready;
  assign writer_need = abort_start || in_handshake || skid_valid;
  assign reader_need = abort_start || frame_push || frame_valid || generator_active || reader_active || out_holding;
  assign activity = skid_valid || writer_in_frame || frame_valid || generator_active || reader_active || out_holding;

  // At one lane the port rests for a cycle after every beat it takes
  if (LANES == 1) begin : g_input_gap
    always_ff @(posedge clk) begin
      if (reset) begin
        in_gap <= 1'b0;
      end else begin
        in_gap <= in_handshake;
      end
    end
  end else begin : g_no_input_gap
    assign in_gap = 1'b0;
  end

  // Input skid. The port only takes beats while the pass is enabled.
  stream_skid #(
    .WIDTH(66)
  ) u_in_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(in_tvalid && enable && !in_gap),
    .in_ready(skid_in_ready),
    .in_data({in_tuser, in_tlast, in_tdata}),
    .out_valid(skid_valid),
    .out_ready(skid_ready),
    .out_data(skid_data)
  );

  assign in_tready = skid_in_ready && enable && !in_gap;

  // Set queues: spectral pass to writer, writer to position generator
  ks_set_queue #(
    .WIDTH(SET_WIDTH)
  ) u_set_queue (
    .clk(clk),
    .reset(reset),
    .flush(set_flush),
    .push(ks_set_push),
    .push_data(ks_set_data),
    .full(ks_set_full),
    .pop(set_pop),
    .valid(set_valid),
    .head(set_head)
  );

  // Frame queue entry: the set with c1 + c2 in place of c1, and the base
  assign frame_slope = {{8{set_head.c1[31]}}, set_head.c1} + {{8{set_head.c2[31]}}, set_head.c2};
  assign frame_entry = {set_head.chirp_pairs_m1, set_head.frame_chirps_m1, set_head.c0, frame_slope, set_head.c2, written_chirp};

  ks_set_queue #(
    .WIDTH(FRAME_WIDTH)
  ) u_frame_queue (
    .clk(clk),
    .reset(reset),
    .flush(abort_start),
    .push(frame_push),
    .push_data(frame_entry),
    .full(frame_full),
    .pop(frame_pop),
    .valid(frame_valid),
    .head(frame_head)
  );

  // Writer
  ks_writer u_writer (
    .clk(writer_clk),
    .reset(reset),
    .enable(enable),
    .abort(abort),
    .beat_valid(skid_valid),
    .beat_ready(skid_ready),
    .beat_data(skid_data[63:0]),
    .beat_last(skid_data[64]),
    .beat_first(skid_data[65]),
    .set_valid(set_valid),
    .set_head(set_head),
    .set_pop(set_pop),
    .frame_queue_full(frame_full),
    .frame_push(frame_push),
    .read_floor(read_floor),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data),
    .chirp_done(chirp_done),
    .chirp(written_chirp),
    .bank_expected(bank_expected),
    .in_frame(writer_in_frame),
    .framing_error(framing_error)
  );

  // Positions and reads
  ks_position_gen u_position (
    .clk(reader_clk),
    .reset(reset),
    .abort(abort),
    .frame_valid(frame_valid),
    .frame_pairs_m1(frame_head[126:119]),
    .frame_chirps_m1(frame_head[118:112]),
    .frame_scale(frame_head[111:80]),
    .frame_slope(frame_head[79:40]),
    .frame_curve(frame_head[39:8]),
    .frame_base(frame_head[7:0]),
    .frame_pop(frame_pop),
    .advance(advance),
    .beat_next(beat_next),
    .beat_valid(beat_valid),
    .beat_integer(beat_integer),
    .beat_phase(beat_phase),
    .beat_chirp(beat_chirp),
    .beat_word(beat_word),
    .beat_low(beat_low),
    .beat_high(beat_high),
    .beat_base(beat_base),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .beat_frame_end(beat_frame_end),
    .active(generator_active)
  );

  ks_read_ctrl #(
    .LANES(LANES),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_read (
    .clk(reader_clk),
    .reset(reset),
    .enable(enable),
    .abort(abort),
    .hold(access_hold),
    .beat_valid(beat_valid),
    .beat_integer(beat_integer),
    .beat_phase(beat_phase),
    .beat_chirp(beat_chirp),
    .beat_word(beat_word),
    .beat_low(beat_low),
    .beat_high(beat_high),
    .beat_base(beat_base),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .beat_frame_end(beat_frame_end),
    .beat_next(beat_next),
    .advance(advance),
    .written_chirp(written_chirp),
    .chirp_done(chirp_done),
    .read_floor(read_floor),
    .issue(issue),
    .issue_banks(issue_banks),
    .read_valid(read_valid),
    .read_banks(read_banks),
    .read_word(read_word),
    .read_phase(read_phase),
    .tap_bank(tap_bank),
    .tap_mask(tap_mask),
    .tap_odd(tap_odd),
    .result_valid(result_valid),
    .result_even(result_even),
    .result_last(result_last),
    .result_first(result_first),
    .result_frame_end(result_frame_end),
    .result_taken(result_taken),
    .range_error(range_error),
    .lanes_need(lanes_need),
    .active(reader_active)
  );

  // Window banks. The gate of a bank opens one cycle ahead of its input
  // registers: for a write on a beat entering the input skid, for a read on
  // the issue of its command.
  for (genvar k = 0; k < 16; k++) begin : g_bank
    window_bank u_window (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .clock_need(((in_handshake || skid_valid) && bank_expected[k]) || (issue && issue_banks[k])),
      .read_enable(read_valid && read_banks[k]),
      .read_word(read_word),
      .write_enable(write_enable && write_bank == 4'(k)),
      .write_word(write_word),
      .write_data(write_data),
      .read_q(bank_data[k])
    );
  end

  // Coefficient macros: taps 0 to 3 in half 0, taps 4 to 7 in half 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_coef
    for (genvar half = 0; half < 2; half++) begin : g_half
      coef_bank u_coef (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clock_need(issue || coef_request),
        .read_enable(read_valid || (access_read && lane == 0)),
        .write_enable(access_write),
        .address(access_select ? access_phase : read_phase[lane]),
        .write_data({16'd0, access_taps[48*half +: 48]}),
        .read_q(coef_data[lane][half])
      );
    end
  end

  assign access_data[0] = coef_data[0][0][47:0];
  assign access_data[1] = coef_data[0][1][47:0];

  // Crossbar and lanes
  tap_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(lanes_clk),
    .bank_data(bank_data),
    .tap_bank(tap_bank),
    .tap_mask(tap_mask),
    .tap_odd(tap_odd),
    .tap_sample(tap_sample)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ks_lane u_lane (
      .clk(lanes_clk),
      .tap_sample(tap_sample[lane]),
      .tap_coefficient({coef_data[lane][1][47:0], coef_data[lane][0][47:0]}),
      .result(lane_result[lane])
    );
  end

  // At one lane the even sample's result waits for the odd one
  if (LANES == 1) begin : g_serial
    logic [31:0] even_result_q;

    always_ff @(posedge reader_clk) begin
      if (result_even) begin
        even_result_q <= lane_result[0];
      end
    end

    assign beat_result = {lane_result[0], even_result_q};
  end else begin : g_parallel
    assign beat_result = {lane_result[1], lane_result[0]};
  end

  // Output
  ks_out_buffer #(
    .DEPTH(OUT_DEPTH)
  ) u_out (
    .clk(reader_clk),
    .reset(reset),
    .result_valid(result_valid),
    .result({result_frame_end, result_first, result_last, beat_result}),
    .result_taken(result_taken),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .frame_done(frame_done),
    .holding(out_holding)
  );

endmodule
