// Host registers: shadow set, status, events, interrupt and coefficient staging
//
// The bus front end presents one word index for decoding and reading, and
// applies a write at the edge that ends its data phase. Reads see the
// registers as they will be after that edge, so a read right behind a write
// returns the new value, but new events are left out of that view.
module register_file
  import windermere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Decode and read
  input  logic [9:0]  index,
  output logic        index_mapped,
  output logic        index_shadow,
  output logic        index_commit,
  output logic        index_coef,
  output logic [31:0] read_data,

  // Write
  input  logic        write_enable,
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,

  // Status
  input  logic        commit_pending,
  input  logic        coef_pending,
  input  logic        sp_busy,
  input  logic        ks_busy,
  input  logic        core_in_reset,
  output logic        commit_busy,
  output logic        commit_start,

  // Events
  input  logic [4:0]  core_event,
  input  logic        coef_access_error,
  output logic        irq,

  // Set and staged taps
  output config_set_t shadow_set,
  output logic [71:0] staged_taps
);

  // Word indices (byte offset / 4)
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] COMMIT = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] EVENTS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] CHIRP_LENGTH = 10'h008;
  localparam logic [9:0] FRAME_LENGTH = 10'h009;
  localparam logic [9:0] SP_P0 = 10'h00c;
  localparam logic [9:0] SP_S0 = 10'h00d;
  localparam logic [9:0] SP_S1 = 10'h00e;
  localparam logic [9:0] SP_Q = 10'h00f;
  localparam logic [9:0] KS_C0 = 10'h010;
  localparam logic [9:0] KS_C1 = 10'h011;
  localparam logic [9:0] KS_C2 = 10'h012;

  config_set_t shadow_q;
  config_set_t shadow_next;
  logic [6:0]  irq_enable_q;
  logic [6:0]  irq_enable_next;
  logic [6:0]  events_q;
  logic [6:0]  events_cleared;
  logic [6:0]  events_next;
  logic [6:0]  clear;
  logic        core_in_reset_q;
  logic        core_reset_event;
  logic        irq_q;
  logic [23:0] staged_q [3];
  logic        coef_write;

  // Decode
  always_comb begin
    index_shadow = 1'b0;
    index_commit = 1'b0;
    index_mapped = index[9];
    case (index)
      CTRL,
      CHIRP_LENGTH,
      FRAME_LENGTH,
      SP_P0,
      SP_S0,
      SP_S1,
      SP_Q,
      KS_C0,
      KS_C1,
      KS_C2: begin
        index_shadow = 1'b1;
        index_mapped = 1'b1;
      end
      COMMIT: begin
        index_commit = 1'b1;
        index_mapped = 1'b1;
      end
      STATUS,
      EVENTS,
      IRQ_ENABLE: begin
        index_mapped = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign index_coef = index[9];

  // Writes
  always_comb begin
    shadow_next = shadow_q;
    irq_enable_next = irq_enable_q;
    clear = '0;
    if (write_enable) begin
      case (write_index)
        CTRL: begin
          shadow_next.sp_enable = write_data[0];
          shadow_next.ks_enable = write_data[1];
        end
        CHIRP_LENGTH: shadow_next.chirp_pairs_m1 = write_data[7:0];
        FRAME_LENGTH: shadow_next.frame_chirps_m1 = write_data[6:0];
        SP_P0: shadow_next.p0 = write_data;
        SP_S0: shadow_next.s0 = write_data;
        SP_S1: shadow_next.s1 = write_data;
        SP_Q: shadow_next.q = write_data;
        KS_C0: shadow_next.c0 = write_data;
        KS_C1: shadow_next.c1 = write_data;
        KS_C2: shadow_next.c2 = write_data;
        EVENTS: clear = write_data[6:0];
        IRQ_ENABLE: irq_enable_next = write_data[6:0];
        default: begin
        end
      endcase
    end
  end

  // A COMMIT write that meets a core reset is dropped, as the reset would
  // have dropped it one cycle later.
  assign commit_start = write_enable && (write_index == COMMIT) && write_data[0] && !core_in_reset;
  assign commit_busy = commit_pending || commit_start;

  // Events: a new event wins over its clear
  assign core_reset_event = core_in_reset && !core_in_reset_q;
  assign events_cleared = events_q & ~clear;
  assign events_next = events_cleared | {core_reset_event, coef_access_error, core_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_q <= CONFIG_RESET;
      irq_enable_q <= '0;
      events_q <= '0;
      core_in_reset_q <= 1'b1;
      irq_q <= 1'b0;
    end else begin
      shadow_q <= shadow_next;
      irq_enable_q <= irq_enable_next;
      events_q <= events_next;
      core_in_reset_q <= core_in_reset;
      irq_q <= |(events_next & irq_enable_next);
    end
  end

  // Coefficient staging, tap 2r+1 over tap 2r
  assign coef_write = write_enable && write_index[9];

  for (genvar r = 0; r < 3; r++) begin : g_staged
    always_ff @(posedge clk) begin
      if (coef_write && (write_index[1:0] == r)) begin
        staged_q[r] <= {write_data[27:16], write_data[11:0]};
      end
    end

    assign staged_taps[24*r+:24] = staged_q[r];
  end

  // Read view after this cycle's write
  always_comb begin
    read_data = '0;
    case (index)
      CTRL: read_data[1:0] = {shadow_next.ks_enable, shadow_next.sp_enable};
      COMMIT: read_data[0] = commit_busy;
      STATUS: read_data[4:0] = {core_in_reset, ks_busy, sp_busy, coef_pending, commit_busy};
      EVENTS: read_data[6:0] = events_cleared;
      IRQ_ENABLE: read_data[6:0] = irq_enable_next;
      CHIRP_LENGTH: read_data[7:0] = shadow_next.chirp_pairs_m1;
      FRAME_LENGTH: read_data[6:0] = shadow_next.frame_chirps_m1;
      SP_P0: read_data = shadow_next.p0;
      SP_S0: read_data = shadow_next.s0;
      SP_S1: read_data = shadow_next.s1;
      SP_Q: read_data = shadow_next.q;
      KS_C0: read_data = shadow_next.c0;
      KS_C1: read_data = shadow_next.c1;
      KS_C2: read_data = shadow_next.c2;
      default: begin
      end
    endcase
  end

  assign shadow_set = shadow_q;
  assign irq = irq_q;

endmodule
