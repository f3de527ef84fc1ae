// Keystone read control
//
// Each beat from the position generator becomes a read command: the banks
// of its in-window, in-frame taps, the first tap's bank and tap mask for each
// lane, the coefficient phases, and the chirps it waits for. Commands wait in
// a four-entry queue. A command is issued once its last needed chirp is
// written and the output buffer has room for every beat in flight, so that
// nothing behind the issue stage ever stalls. The valid and framing flags of
// each issued beat travel beside the datapath to the lane results. With one
// lane each command is issued twice, with lane 0's taps and then with lane
// 1's, and leaves the queue at the second issue.
module ks_read_ctrl #(
  parameter int LANES = 2,
  parameter int OUT_DEPTH = 11
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             abort,
  input  logic             hold,

  // Positions
  input  logic             beat_valid,
  input  logic [1:0][7:0]  beat_integer,
  input  logic [1:0][6:0]  beat_phase,
  input  logic [6:0]       beat_chirp,
  input  logic [7:0]       beat_word,
  input  logic [7:0]       beat_low,
  input  logic [7:0]       beat_high,
  input  logic [7:0]       beat_base,
  input  logic             beat_last,
  input  logic             beat_first,
  input  logic             beat_frame_end,
  input  logic             beat_next,
  output logic             advance,

  // Writer
  input  logic [7:0]       written_chirp,
  input  logic             chirp_done,
  output logic [7:0]       read_floor,

  // Bank and coefficient reads (inputs of the macro registers)
  output logic             issue,
  output logic [15:0]      issue_banks,
  output logic             read_valid,
  output logic [15:0]      read_banks,
  output logic [7:0]       read_word,
  output logic [LANES-1:0][6:0] read_phase,

  // Crossbar controls, one edge after the macro inputs
  output logic [LANES-1:0][3:0] tap_bank,
  output logic [LANES-1:0][7:0] tap_mask,
  output logic             tap_odd,

  // Lane results at K7. At one lane result_even marks the even sample's
  // result, which waits for the odd one.
  output logic             result_valid,
  output logic             result_even,
  output logic             result_last,
  output logic             result_first,
  output logic             result_frame_end,
  input  logic             result_taken,

  output logic             range_error,
  output logic             lanes_need,
  output logic             active
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STAGES = 9;

  typedef struct packed {
    logic [15:0]      banks;
    logic [7:0]       word;
    logic [1:0][6:0]  phase;
    logic [1:0][3:0]  first_bank;
    logic [1:0][7:0]  mask;
    logic [7:0]       need;
    logic [7:0]       floor;
    logic             range_error;
    logic             last;
    logic             first;
    logic             frame_end;
  } command_t;

  typedef struct packed {
    logic valid;
    logic last;
    logic first;
    logic frame_end;
  } tag_t;

  command_t                        command;
  command_t [QUEUE_DEPTH-1:0]      queue_q;
  command_t                        head;
  logic [1:0]                      read_pointer_q;
  logic [1:0]                      write_pointer_q;
  logic [2:0]                      count_q;
  logic                            advance_q;
  logic                            waiting;
  logic                            pop;

  logic [7:0]                      distance;
  logic                            chirp_ready;
  logic                            credit_ok;
  logic [4:0]                      used_q;

  logic                            issue_valid_q;
  logic [15:0]                     issue_banks_q;
  logic [7:0]                      issue_word_q;
  logic [LANES-1:0][6:0]           issue_phase_q;
  logic [LANES-1:0][3:0]           issue_first_bank_q;
  logic [LANES-1:0][7:0]           issue_mask_q;
  logic                            issue_last_q;
  logic                            issue_first_q;
  logic                            issue_frame_end_q;
  logic [LANES-1:0][3:0]           bank_first_q;
  logic [LANES-1:0][7:0]           bank_mask_q;
  logic [LANES-1:0][3:0]           tap_bank_q;
  logic [LANES-1:0][7:0]           tap_mask_q;
  tag_t [STAGES-1:0]               stage_q;
  logic [7:0]                      floor_q;
  logic                            range_error_q;

  // Lane fields of the head as issued
  logic [LANES-1:0][6:0]           head_phase;
  logic [LANES-1:0][3:0]           head_first_bank;
  logic [LANES-1:0][7:0]           head_mask;

  // Command from one beat of positions
  always_comb begin
    logic [8:0] reach;
    logic [3:0] bank;

    command = '0;
    for (int lane = 0; lane < 2; lane++) begin
      command.first_bank[lane] = beat_base[3:0] + beat_integer[lane][3:0] - 4'd3;
      for (int t = 0; t < 8; t++) begin
        reach = {1'b0, beat_integer[lane]} + 9'(t);
        command.mask[lane][t] = reach >= {1'b0, beat_low} && reach <= {1'b0, beat_high};
        bank = command.first_bank[lane] + 4'(t);
        if (command.mask[lane][t]) begin
          command.banks[bank] = 1'b1;
        end
      end
      if ({1'b0, beat_integer[lane]} + 9'd2 < {2'd0, beat_chirp} || beat_integer[lane] > {1'b0, beat_chirp} + 8'd1) begin
        command.range_error = 1'b1;
      end
    end
    command.word = beat_word;
    command.phase = beat_phase;
    command.need = beat_base + beat_high - 8'd3;
    command.floor = beat_base + beat_low - 8'd3;
    command.last = beat_last;
    command.first = beat_first;
    command.frame_end = beat_frame_end;
  end

  // Command queue. The generator advances while the queue has room for the
  // beat in its output register and one more, counted without this cycle's
  // issue, so that the advance is a register.
  assign waiting = count_q != 3'd0;
  assign head = queue_q[read_pointer_q];
  assign advance = advance_q;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      count_q <= 3'd0;
      read_pointer_q <= 2'd0;
      write_pointer_q <= 2'd0;
      advance_q <= 1'b0;
    end else begin
      count_q <= count_q + {2'd0, beat_valid} - {2'd0, pop};
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (beat_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      advance_q <= ({1'b0, count_q} + {3'd0, beat_valid} + {3'd0, beat_next}) < 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_q[write_pointer_q] <= command;
    end
  end

  // Issue: the head's last needed chirp is written, or is completed by the
  // writer in this cycle (its last write reaches the macro one edge before
  // the read does).
  assign distance = written_chirp - head.need;
  assign chirp_ready = distance == 8'd0 ? chirp_done : !distance[7];
  assign credit_ok = used_q < 5'(OUT_DEPTH);
  assign issue = waiting && chirp_ready && credit_ok && enable && !abort && !hold;
  assign issue_banks = head.banks;

  // At one lane the second issue of a command pops it and takes its credit.
  // Both issues read the banks of both samples.
  if (LANES == 1) begin : g_serial
    logic              odd_q;
    logic              issue_odd_q;
    logic [STAGES-1:0] odd_stage_q;

    always_ff @(posedge clk) begin
      if (reset || abort) begin
        odd_q <= 1'b0;
      end else if (issue) begin
        odd_q <= !odd_q;
      end
    end

    always_ff @(posedge clk) begin
      issue_odd_q <= odd_q;
      odd_stage_q <= {odd_stage_q[STAGES-2:0], issue_odd_q};
    end

    assign pop = issue && odd_q;
    assign head_phase[0] = head.phase[odd_q];
    assign head_first_bank[0] = head.first_bank[odd_q];
    assign head_mask[0] = head.mask[odd_q];
    assign tap_odd = odd_stage_q[1];
    assign result_valid = stage_q[STAGES-1].valid && odd_stage_q[STAGES-1];
    assign result_even = stage_q[STAGES-1].valid && !odd_stage_q[STAGES-1];
  end else begin : g_parallel
    assign pop = issue;
    assign head_phase = head.phase;
    assign head_first_bank = head.first_bank;
    assign head_mask = head.mask;
    assign tap_odd = 1'b0;
    assign result_valid = stage_q[STAGES-1].valid;
    assign result_even = 1'b0;
  end

  // Credits of the output buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      used_q <= 5'd0;
    end else begin
      used_q <= used_q + {4'd0, pop} - {4'd0, result_taken};
    end
  end

  // Issue stage (K-1)
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      range_error_q <= 1'b0;
      floor_q <= 8'd0;
    end else begin
      issue_valid_q <= issue;
      range_error_q <= pop && head.range_error;
      if (abort) begin
        floor_q <= written_chirp;
      end else if (pop) begin
        floor_q <= head.floor;
      end
    end
  end

  // The issue registers follow the head whether or not it is issued, which
  // keeps the issue decision off their enables. issue_valid_q qualifies them.
  always_ff @(posedge clk) begin
    issue_banks_q <= head.banks;
    issue_word_q <= head.word;
    issue_phase_q <= head_phase;
    issue_first_bank_q <= head_first_bank;
    issue_mask_q <= head_mask;
    issue_last_q <= head.last;
    issue_first_q <= head.first;
    issue_frame_end_q <= head.frame_end;
  end

  // Crossbar controls at K0 and at the macro edge
  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      bank_first_q <= issue_first_bank_q;
      bank_mask_q <= issue_mask_q;
    end
    if (stage_q[0].valid) begin
      tap_bank_q <= bank_first_q;
      tap_mask_q <= bank_mask_q;
    end
  end

  // Flags beside the datapath: K0, the macro edge, then K1 to K7
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_q <= '0;
    end else begin
      stage_q[0].valid <= issue_valid_q;
      stage_q[0].last <= issue_last_q;
      stage_q[0].first <= issue_first_q;
      stage_q[0].frame_end <= issue_frame_end_q;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage - 1];
      end
    end
  end

  assign read_floor = floor_q;
  assign read_valid = issue_valid_q;
  assign read_banks = issue_banks_q;
  assign read_word = issue_word_q;
  assign read_phase = issue_phase_q;
  assign tap_bank = tap_bank_q;
  assign tap_mask = tap_mask_q;

  assign result_last = stage_q[STAGES-1].last;
  assign result_first = stage_q[STAGES-1].first;
  assign result_frame_end = stage_q[STAGES-1].frame_end;

  assign range_error = range_error_q;

  // The lanes run from the edge that loads the crossbar selects (K1) to
  // the one that loads the result (K7).
  always_comb begin
    lanes_need = 1'b0;
    for (int stage = 0; stage < STAGES - 2; stage++) begin
      lanes_need = lanes_need | stage_q[stage].valid;
    end
  end

  assign active = beat_valid || waiting || issue_valid_q || lanes_need || stage_q[STAGES-2].valid || stage_q[STAGES-1].valid;

  assert property (@(posedge clk) disable iff (reset !== 1'b0) used_q <= 5'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(beat_valid && count_q == 3'(QUEUE_DEPTH) && !pop));

endmodule
