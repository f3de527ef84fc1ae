// Keystone window writer
//
// Input chirps are counted from reset across frames (chirp_q) and chirp j
// goes to bank j mod 16, beat i to word i. A chirp may only start once the
// bank's previous chirp (j - 16) is older than the oldest chirp the reader
// still needs. The writer hunts for _tuser after reset, enable and abort,
// checks the input framing, and at each frame start moves the frame's set
// from the spectral queue into the reader's queue.
module ks_writer
  import windermere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        abort,

  // Input skid
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_first,

  // Set queues
  input  logic        set_valid,
  input  ks_set_t     set_head,
  output logic        set_pop,
  input  logic        frame_queue_full,
  output logic        frame_push,

  // Window
  input  logic [7:0]  read_floor,
  output logic        write_enable,
  output logic [3:0]  write_bank,
  output logic [7:0]  write_word,
  output logic [63:0] write_data,
  output logic        chirp_done,
  output logic [7:0]  chirp,
  output logic [15:0] bank_expected,

  output logic        in_frame,
  output logic        framing_error
);

  logic       in_frame_q;
  logic       hunting_q;
  logic [7:0] word_q;
  logic [6:0] frame_chirp_q;
  logic [7:0] chirp_q;
  logic [7:0] pairs_m1_q;
  logic [6:0] chirps_m1_q;
  logic       last_word_q;
  logic       floor_ok_q;
  logic       framing_error_q;

  logic       discard;
  logic       start_ok;
  logic       write_ok;
  logic [7:0] pairs_m1;
  logic [6:0] chirps_m1;
  logic [7:0] word;
  logic [6:0] frame_chirp;
  logic       last_word;
  logic       last_chirp;
  logic       expected_first;
  logic       expected_last;
  logic [7:0] chirp_next;
  logic [7:0] word_next;
  logic [7:0] floor_distance;
  logic [7:0] floor_distance_next;
  logic [3:0] next_bank;
  logic       maybe_last;

  // Beat decision
  assign discard = !enable || abort || (hunting_q && !in_frame_q && !beat_first);
  assign start_ok = set_valid && !frame_queue_full && floor_ok_q;
  assign write_ok = in_frame_q ? floor_ok_q : start_ok;

  assign beat_ready = discard || write_ok;
  assign write_enable = beat_valid && !discard && write_ok;
  assign set_pop = write_enable && !in_frame_q;
  assign frame_push = set_pop;

  // Position of the beat in its frame
  assign pairs_m1 = in_frame_q ? pairs_m1_q : set_head.chirp_pairs_m1;
  assign chirps_m1 = in_frame_q ? chirps_m1_q : set_head.frame_chirps_m1;
  assign word = in_frame_q ? word_q : 8'd0;
  assign frame_chirp = in_frame_q ? frame_chirp_q : 7'd0;
  assign last_word = in_frame_q ? last_word_q : set_head.chirp_pairs_m1 == 8'd0;
  assign last_chirp = frame_chirp == chirps_m1;
  assign expected_first = word == 8'd0 && frame_chirp == 7'd0;
  assign expected_last = last_word;

  assign chirp_done = write_enable && last_word;
  assign chirp_next = chirp_q + {7'd0, chirp_done};
  assign word_next = last_word ? 8'd0 : word + 8'd1;
  assign floor_distance = chirp_q - read_floor;
  assign floor_distance_next = floor_distance + 8'd1;

  // State
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame_q <= 1'b0;
      hunting_q <= 1'b1;
      word_q <= 8'd0;
      last_word_q <= 1'b0;
      frame_chirp_q <= 7'd0;
      chirp_q <= 8'd0;
      floor_ok_q <= 1'b1;
      framing_error_q <= 1'b0;
    end else begin
      framing_error_q <= write_enable && (beat_first != expected_first || beat_last != expected_last);

      // The floor only rises while a run lasts, so an old floor is safe.
      floor_ok_q <= chirp_done ? floor_distance_next < 8'd16 : floor_distance < 8'd16;

      if (abort) begin
        in_frame_q <= 1'b0;
        hunting_q <= 1'b1;
        word_q <= 8'd0;
        frame_chirp_q <= 7'd0;
      end else if (write_enable) begin
        hunting_q <= 1'b0;
        chirp_q <= chirp_next;
        word_q <= word_next;
        last_word_q <= word_next == pairs_m1;
        if (last_word) begin
          frame_chirp_q <= last_chirp ? 7'd0 : frame_chirp + 7'd1;
          in_frame_q <= !last_chirp;
        end else begin
          frame_chirp_q <= frame_chirp;
          in_frame_q <= 1'b1;
        end
      end
    end
  end

  // Frame lengths
  always_ff @(posedge clk) begin
    if (set_pop) begin
      pairs_m1_q <= set_head.chirp_pairs_m1;
      chirps_m1_q <= set_head.frame_chirps_m1;
    end
  end

  // Banks that the next beat may write, for the bank clock gates. Outside a
  // frame the next beat may start a one-beat chirp, so both are open.
  assign maybe_last = !in_frame_q || last_word_q;
  assign next_bank = chirp_q[3:0] + 4'd1;

  always_comb begin
    bank_expected = '0;
    bank_expected[chirp_q[3:0]] = 1'b1;
    if (maybe_last) begin
      bank_expected[next_bank] = 1'b1;
    end
  end

  assign write_bank = chirp_q[3:0];
  assign write_word = word;
  assign write_data = beat_data;
  assign chirp = chirp_q;
  assign in_frame = in_frame_q;
  assign framing_error = framing_error_q;

endmodule
