// Types, register map and scoreboard records of the Windermere-RVP testbench
`timescale 1ns/1ps
package windermere_tb_pkg;

  // Lanes of the design under test
`ifdef BENCH_LANES_1
  localparam int DUT_LANES = 1;
`else
  localparam int DUT_LANES = 2;
`endif

  // Limits of the timing figures
  localparam int CHIRP_CYCLES_LIMIT = 512 / DUT_LANES;
  localparam int SPECTRAL_LATENCY_LIMIT = 8;
  localparam int KEYSTONE_LATENCY_LIMIT = 12;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] EVENTS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] CHIRP_LENGTH = 12'h020;
  localparam logic [11:0] FRAME_LENGTH = 12'h024;
  localparam logic [11:0] SP_P0 = 12'h030;
  localparam logic [11:0] SP_S0 = 12'h034;
  localparam logic [11:0] SP_S1 = 12'h038;
  localparam logic [11:0] SP_Q = 12'h03c;
  localparam logic [11:0] KS_C0 = 12'h040;
  localparam logic [11:0] KS_C1 = 12'h044;
  localparam logic [11:0] KS_C2 = 12'h048;
  localparam logic [11:0] COEF_BASE = 12'h800;

  // EVENTS bits
  localparam int SP_FRAME_DONE = 0;
  localparam int KS_FRAME_DONE = 1;
  localparam int SP_FRAMING_ERROR = 2;
  localparam int KS_FRAMING_ERROR = 3;
  localparam int KS_RANGE_ERROR = 4;
  localparam int COEF_ACCESS_ERROR = 5;
  localparam int CORE_RESET = 6;
  localparam int EVENT_COUNT = 7;

  // STATUS bits
  localparam int COMMIT_PENDING = 0;
  localparam int COEF_PENDING = 1;
  localparam int SP_BUSY = 2;
  localparam int KS_BUSY = 3;
  localparam int CORE_IN_RESET = 4;

  // AHB-Lite
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef enum int {RESULT_OKAY, RESULT_ERROR, RESULT_RESET} ahb_result_t;

  // Expected response of a transfer
  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER} ahb_expect_t;

  // Wait states allowed on a transfer
  typedef enum int {WAITS_NONE, WAITS_ANY, WAITS_SOME} ahb_waits_t;

  typedef struct {
    int          id;
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    int          id;
    ahb_result_t result;
    logic [31:0] rdata;
    int          waits;
    realtime     addr_time;
    realtime     done_time;
  } ahb_response_t;

  // Framing flaws that a source can put into a frame
  localparam int FLAW_NO_LAST = 1;
  localparam int FLAW_EXTRA_LAST = 2;
  localparam int FLAW_LATE_USER = 4;
  localparam int FLAW_NO_USER = 8;

  // One stream beat
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        user;
  } beat_t;

  // One configuration set as the registers hold it
  typedef struct {
    bit          sp_enable;
    bit          ks_enable;
    int          pairs;
    int          chirps;
    logic [31:0] p0;
    logic [31:0] s0;
    logic [31:0] s1;
    logic [31:0] q;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
  } set_t;

  function automatic set_t reset_set();
    set_t s;
    s.sp_enable = 0;
    s.ks_enable = 0;
    s.pairs = 256;
    s.chirps = 128;
    s.p0 = '0;
    s.s0 = '0;
    s.s1 = '0;
    s.q = '0;
    s.c0 = 32'h0100_0000;
    s.c1 = '0;
    s.c2 = '0;
    return s;
  endfunction

  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "testbench check failed");
  endfunction

  // A frame of the spectral pass and the sets that it may use
  class spectral_frame;
    int number;
    int candidates[$];
    int pairs;
    int chirps;
    bit ks_enable;
    bit ambiguous_ks;
  endclass

  // A keystone frame, its input samples and the chirps written so far
  class keystone_frame;
    int number;
    spectral_frame source;
    int pairs;
    int chirps;
    logic [31:0] samples[][];
    longint chirp_done_cycle[];
    int chirps_written;
    bit aborted;

    function new(spectral_frame from, int frame_number);
      source = from;
      number = frame_number;
      pairs = from.pairs;
      chirps = from.chirps;
      samples = new[chirps];
      foreach (samples[m])
        samples[m] = new[2 * pairs];
      chirp_done_cycle = new[chirps];
      foreach (chirp_done_cycle[m])
        chirp_done_cycle[m] = -1;
      chirps_written = 0;
      aborted = 0;
    endfunction
  endclass

  // One EVENTS bit as the fabric may show it. An event raised in the core at
  // some time in [earliest, latest] lands in the register within the crossing
  // time. A landing near a clear, or one that a reset may have lost, leaves the
  // bit unknown until a read settles it.
  class event_bit;
    static realtime crossing_ns = 25.0;
    realtime earliest[$];
    realtime latest[$];
    bit certain[$];
    int value;

    function new();
      value = 0;
    endfunction

    function void raise(realtime first, realtime last, bit sure);
      earliest.push_back(first);
      latest.push_back(last);
      certain.push_back(sure);
    endfunction

    // Settle events that have surely landed by time now
    function void settle(realtime now);
      for (int i = earliest.size() - 1; i >= 0; i--) begin
        if (latest[i] + crossing_ns < now) begin
          if (certain[i])
            value = 1;
          else if (value == 0)
            value = 2;
          earliest.delete(i);
          latest.delete(i);
          certain.delete(i);
        end
      end
    endfunction

    function bit surely_set(realtime now);
      settle(now);
      return value == 1;
    endfunction

    function bit maybe_set(realtime now);
      settle(now);
      if (value != 0)
        return 1;
      foreach (earliest[i])
        if (earliest[i] < now)
          return 1;
      return 0;
    endfunction

    // Write of 1 that takes effect at the edge at time now
    function void clear(realtime now);
      settle(now);
      foreach (earliest[i])
        if (earliest[i] < now + 1.0)
          certain[i] = 0;
      value = 0;
    endfunction

    // A read at time now returned bit v
    function void observe(realtime now, bit v);
      settle(now);
      value = v ? 1 : 0;
    endfunction

    // Pending events may or may not land
    function void make_uncertain();
      foreach (certain[i])
        certain[i] = 0;
    endfunction

    function void wipe();
      earliest.delete();
      latest.delete();
      certain.delete();
      value = 0;
    endfunction
  endclass

endpackage
