// Keystone control: enables and aborts, busy, coefficient access, gate enables
//
// A commit that clears KS_ENABLE aborts the pass: the writer and the reader
// reset one cycle later, while beats already issued finish at the output.
// Clearing either enable also empties the spectral set queue. Coefficient
// accesses are refused unless the pass is disabled and empty. An accepted
// access writes all four macros at once, or reads lane 0's pair.
module ks_ctrl
  import windermere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  config_set_t core_set,
  input  logic        core_set_commit,
  output logic        enable,
  output logic        abort_start,
  output logic        abort,
  output logic        set_flush,

  // Activity
  input  logic        activity,
  output logic        busy,

  // Coefficient access
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [6:0]  coef_phase,
  input  logic [1:0]  coef_pair,
  input  logic [95:0] coef_taps,
  output logic        coef_done,
  output logic        coef_refused,
  output logic [23:0] coef_read_taps,
  output logic        access_hold,
  output logic        access_select,
  output logic        access_read,
  output logic        access_write,
  output logic [6:0]  access_phase,
  output logic [95:0] access_taps,
  input  logic [1:0][47:0] access_data,

  // Branch gate enables
  input  logic        writer_need,
  input  logic        reader_need,
  input  logic        lanes_need,
  output logic        writer_enable,
  output logic        reader_enable,
  output logic        lanes_enable
);

  logic        abort_q;
  logic        enable_q;
  logic        busy_q;

  logic        request_q;
  logic        write_q;
  logic [6:0]  phase_q;
  logic [1:0]  pair_q;
  logic [95:0] taps_q;
  logic        refuse;
  logic        accept;
  logic [2:0]  step_q;
  logic        read_step_q;
  logic        done_q;
  logic        refused_q;
  logic [23:0] read_taps_q;
  logic [47:0] pair_half;

  logic        writer_enable_q;
  logic        reader_enable_q;
  logic        lanes_enable_q;

  // Enables and aborts
  assign enable = core_set.ks_enable;
  assign abort_start = core_set_commit && !core_set.ks_enable;
  assign set_flush = core_set_commit && (!core_set.ks_enable || !core_set.sp_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_q <= 1'b0;
      enable_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      abort_q <= abort_start;
      enable_q <= core_set.ks_enable;
      busy_q <= activity;
    end
  end

  assign abort = abort_q;
  assign busy = busy_q;

  // Coefficient access: request, then the macro registers, the macro edge
  // and, for a read, the read register and the pair select.
  always_ff @(posedge clk) begin
    if (coef_request) begin
      write_q <= coef_write;
      phase_q <= coef_phase;
      pair_q <= coef_pair;
      taps_q <= coef_taps;
    end
  end

  assign refuse = core_set.ks_enable || enable_q || busy_q;
  assign accept = request_q && !refuse;

  assign pair_half = pair_q[1] ? access_data[1] : access_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      step_q <= 3'd0;
      read_step_q <= 1'b0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      request_q <= coef_request;
      step_q <= {step_q[1:0], accept};
      if (accept) begin
        read_step_q <= !write_q;
      end
      done_q <= (request_q && refuse) || (step_q[1] && !read_step_q) || (step_q[2] && read_step_q);
      refused_q <= request_q && refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[2] && read_step_q) begin
      read_taps_q <= pair_q[0] ? pair_half[47:24] : pair_half[23:0];
    end
  end

  assign access_hold = request_q || step_q != 3'd0;

  // A refused request holds the reader but leaves the macro address alone,
  // since a read issued in the cycle before it still loads its address.
  assign access_select = accept || step_q != 3'd0;
  assign access_read = accept && !write_q;
  assign access_write = accept && write_q;
  assign access_phase = phase_q;
  assign access_taps = taps_q;
  assign coef_done = done_q;
  assign coef_refused = refused_q;
  assign coef_read_taps = read_taps_q;

  // Branch gate enables, open throughout reset
  always_ff @(posedge clk) begin
    writer_enable_q <= reset | writer_need;
    reader_enable_q <= reset | reader_need;
    lanes_enable_q <= reset | lanes_need;
  end

  assign writer_enable = writer_enable_q;
  assign reader_enable = reader_enable_q;
  assign lanes_enable = lanes_enable_q;

endmodule
