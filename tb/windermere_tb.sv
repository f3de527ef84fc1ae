// Self-checking top-level testbench of Windermere-RVP
`timescale 1ns/1ps
module windermere_tb;
  import windermere_tb_pkg::*;
  import windermere_scoreboard::*;

  // Run selection
  string test = "workload";
  int    seed = 1;

  // Clocks
  real    period_ns = 0.709;
  real    hclk_period_ns = 2.5;
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint cycle = 0;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.0001) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Resets
  logic rst_n = 1'b0;
  logic fabric_reset_request = 1'b1;
  wire  hresetn;

  // Design under test
  logic [63:0] spec_in_tdata;
  logic        spec_in_tvalid;
  logic        spec_in_tready;
  logic        spec_in_tlast;
  logic        spec_in_tuser;
  logic [63:0] spec_out_tdata;
  logic        spec_out_tvalid;
  logic        spec_out_tready;
  logic        spec_out_tlast;
  logic        spec_out_tuser;
  logic [63:0] ks_in_tdata;
  logic        ks_in_tvalid;
  logic        ks_in_tready;
  logic        ks_in_tlast;
  logic        ks_in_tuser;
  logic [63:0] ks_out_tdata;
  logic        ks_out_tvalid;
  logic        ks_out_tready;
  logic        ks_out_tlast;
  logic        ks_out_tuser;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The default build passes no parameter, so the same bench takes a flat
  // netlist whose top has none.
`ifdef BENCH_LANES_1
  windermere #(.LANES(1)) dut (
`else
  windermere dut (
`endif
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .spec_in_tdata(spec_in_tdata),
    .spec_in_tvalid(spec_in_tvalid),
    .spec_in_tready(spec_in_tready),
    .spec_in_tlast(spec_in_tlast),
    .spec_in_tuser(spec_in_tuser),
    .spec_out_tdata(spec_out_tdata),
    .spec_out_tvalid(spec_out_tvalid),
    .spec_out_tready(spec_out_tready),
    .spec_out_tlast(spec_out_tlast),
    .spec_out_tuser(spec_out_tuser),
    .ks_in_tdata(ks_in_tdata),
    .ks_in_tvalid(ks_in_tvalid),
    .ks_in_tready(ks_in_tready),
    .ks_in_tlast(ks_in_tlast),
    .ks_in_tuser(ks_in_tuser),
    .ks_out_tdata(ks_out_tdata),
    .ks_out_tvalid(ks_out_tvalid),
    .ks_out_tready(ks_out_tready),
    .ks_out_tlast(ks_out_tlast),
    .ks_out_tuser(ks_out_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checks are armed once both resets have acted
  bit judge = 0;
  bit stream_judge;
  bit core_in_reset = 1;

  assign stream_judge = judge && !core_in_reset;

  // Bench components
  stream_source u_sp_source (
    .clk(clk),
    .tdata(spec_in_tdata),
    .tvalid(spec_in_tvalid),
    .tready(spec_in_tready),
    .tlast(spec_in_tlast),
    .tuser(spec_in_tuser)
  );

  stream_source u_ks_source (
    .clk(clk),
    .tdata(ks_in_tdata),
    .tvalid(ks_in_tvalid),
    .tready(ks_in_tready),
    .tlast(ks_in_tlast),
    .tuser(ks_in_tuser)
  );

  stream_sink #(.NAME("spec_out")) u_sp_sink (
    .clk(clk),
    .judge(stream_judge),
    .tdata(spec_out_tdata),
    .tvalid(spec_out_tvalid),
    .tready(spec_out_tready),
    .tlast(spec_out_tlast),
    .tuser(spec_out_tuser)
  );

  stream_sink #(.NAME("ks_out")) u_ks_sink (
    .clk(clk),
    .judge(stream_judge),
    .tdata(ks_out_tdata),
    .tvalid(ks_out_tvalid),
    .tready(ks_out_tready),
    .tlast(ks_out_tlast),
    .tuser(ks_out_tuser)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .reset_request(fabric_reset_request),
    .judge(judge),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  //--------------------------------------------------------------------------
  // Scoreboard and monitors
  //--------------------------------------------------------------------------

  scoreboard sb = new();
  longint    progress_cycle = 0;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
  } posted_t;

  posted_t posted[$];

  // Core reset alone, asserted now
  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    core_in_reset = 1;
    sb.core_reset_asserted();
    #(length);
    rst_n = 1'b1;
    core_in_reset = 0;
    sb.core_reset_released();
  endtask

  // Fabric reset alone, asserted now and released on the first hclk edge
  // at least length later
  task automatic fabric_reset(input realtime length);
    u_ahb.release_after = $realtime + length;
    fabric_reset_request = 1'b1;
    sb.fabric_reset_asserted();
    #0.001;
    fabric_reset_request = 1'b0;
    @(posedge hresetn);
  endtask

  task automatic both_resets(input realtime length);
    u_ahb.release_after = $realtime + length;
    rst_n = 1'b0;
    core_in_reset = 1;
    fabric_reset_request = 1'b1;
    sb.fabric_reset_asserted();
    sb.core_reset_asserted();
    #0.001;
    fabric_reset_request = 1'b0;
    #(length - 0.001);
    rst_n = 1'b1;
    core_in_reset = 0;
    sb.core_reset_released();
    if (!hresetn)
      @(posedge hresetn);
  endtask

  always @(posedge hresetn)
    sb.fabric_reset_released();

  always @(irq)
    if (sb.verbose)
      $display("%0.3f ns: irq %b", $realtime, irq);

  // Streams, sampled between edges
  bit keystone_taken;

  always @(negedge clk) begin
    sb.cycle = cycle;
    sb.ks_out_valid = ks_out_tvalid === 1'b1;
    sb.ks_sink_stalled = u_ks_sink.stalled();
    if (judge && core_in_reset && cycle > sb.core_reset_cycle + 3) begin
      if (spec_in_tready !== 1'b0 || spec_out_tvalid !== 1'b0 || ks_in_tready !== 1'b0
          || ks_out_tvalid !== 1'b0)
        bench_fail($sformatf("stream handshake signals not low in core reset (%b %b %b %b)",
                             spec_in_tready, spec_out_tvalid, ks_in_tready, ks_out_tvalid));
    end
    if (stream_judge) begin
      if ($isunknown({spec_in_tready, spec_out_tvalid, ks_in_tready, ks_out_tvalid}))
        bench_fail("stream handshake output unknown after reset");
      if (spec_out_tvalid && $isunknown({spec_out_tdata, spec_out_tlast, spec_out_tuser}))
        bench_fail("spec_out beat unknown");
      if (ks_out_tvalid && $isunknown({ks_out_tdata, ks_out_tlast, ks_out_tuser}))
        bench_fail("ks_out beat unknown");
      keystone_taken = ks_in_tvalid === 1'b1 && ks_in_tready === 1'b1;
      if (spec_in_tvalid === 1'b1 && spec_in_tready === 1'b1)
        sb.spectral_accept({spec_in_tdata, spec_in_tlast, spec_in_tuser},
                           keystone_taken && sb.keystone_would_start({ks_in_tdata, ks_in_tlast, ks_in_tuser}));
      if (keystone_taken)
        sb.keystone_accept({ks_in_tdata, ks_in_tlast, ks_in_tuser});
      if (spec_out_tvalid === 1'b1)
        sb.spectral_output(spec_out_tdata, spec_out_tlast, spec_out_tuser, spec_out_tready);
      if (ks_out_tvalid === 1'b1)
        sb.keystone_output(ks_out_tdata, ks_out_tlast, ks_out_tuser, ks_out_tready);
    end
  end

  // At one lane each input port rests in the cycle after an edge that takes a beat
  if (DUT_LANES == 1) begin : g_input_rest
    bit spec_taken = 0;
    bit ks_taken = 0;

    always @(negedge clk) begin
      if (stream_judge && spec_taken && spec_in_tready !== 1'b0)
        bench_fail("spec_in_tready high in the cycle after an accepted beat");
      if (stream_judge && ks_taken && ks_in_tready !== 1'b0)
        bench_fail("ks_in_tready high in the cycle after an accepted beat");
      spec_taken = spec_in_tvalid === 1'b1 && spec_in_tready === 1'b1;
      ks_taken = ks_in_tvalid === 1'b1 && ks_in_tready === 1'b1;
    end
  end

  // Fabric outputs
  realtime coef_access_time = -1000.0;
  realtime irq_write_time = -1000.0;

  always @(negedge hclk) begin
    if (u_ahb.data_valid && u_ahb.data_phase.select && u_ahb.data_phase.addr >= COEF_BASE)
      coef_access_time = $realtime;
    if (u_ahb.data_valid && u_ahb.data_phase.select && u_ahb.data_phase.write
        && (u_ahb.data_phase.addr == EVENTS || u_ahb.data_phase.addr == IRQ_ENABLE))
      irq_write_time = $realtime;
    if (judge && !hresetn && $realtime > sb.fabric_reset_fall + 2.0 * hclk_period_ns + 1.0
        && irq !== 1'b0)
      bench_fail("irq not low in fabric reset");
    if (judge && hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        bench_fail("AHB response or irq unknown after reset");
      sb.irq_check(irq, $realtime < coef_access_time + 3.0 * hclk_period_ns,
                   $realtime < irq_write_time + 3.0 * hclk_period_ns);
    end
  end

  // Progress
  always @(posedge clk) begin
    if (spec_in_tvalid && spec_in_tready || ks_in_tvalid && ks_in_tready
        || spec_out_tvalid && spec_out_tready || ks_out_tvalid && ks_out_tready
        || u_sp_sink.stalled() || u_ks_sink.stalled() || u_ahb.busy()
        || sb.outputs_done() && u_sp_source.pending() == 0 && u_ks_source.pending() == 0)
      progress_cycle = cycle;
    if (judge && cycle > progress_cycle + 20000)
      bench_fail($sformatf("no progress for 20000 cycles (spectral %0d expected, %0d to send; keystone %0d frames open, %0d to send)",
                           sb.sp_expected.size(), u_sp_source.pending(), sb.ks_out_frames.size(),
                           u_ks_source.pending()));
  end

  //--------------------------------------------------------------------------
  // Register access
  //--------------------------------------------------------------------------

  // A negative expectation leaves the response to the scoreboard
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input int want_result, input int want_waits,
                          output ahb_response_t r);
    int id;
    id = u_ahb.issue(1, NONSEQ, write, addr, size, wdata);
    u_ahb.wait_done(id, r);
    sb.settle_transfer(write, addr, wdata, size, want_result, want_waits, r);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    ahb_response_t r;
    transfer(1, addr, data, 3'd2, -1, -1, r);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    ahb_response_t r;
    transfer(0, addr, '0, 3'd2, -1, -1, r);
    data = r.rdata;
  endtask

  task automatic check_register(input logic [11:0] addr);
    logic [31:0] data;
    read_register(addr, data);
  endtask

  // With idle set, both passes must show no frame and no beat in flight
  task automatic check_all_registers(input bit idle = 0);
    logic [11:0] all[$];
    if (idle) begin
      sb.expect_sp_busy = 0;
      sb.expect_ks_busy = 0;
    end
    all = '{CTRL, COMMIT, STATUS, EVENTS, IRQ_ENABLE, CHIRP_LENGTH, FRAME_LENGTH,
            SP_P0, SP_S0, SP_S1, SP_Q, KS_C0, KS_C1, KS_C2};
    foreach (all[i])
      check_register(all[i]);
    sb.expect_sp_busy = 2;
    sb.expect_ks_busy = 2;
  endtask

  // Pipelined writes
  function automatic void post_write(input logic [11:0] addr, input logic [31:0] data);
    posted_t p;
    p.id = u_ahb.issue(1, NONSEQ, 1, addr, 3'd2, data);
    p.write = 1;
    p.addr = addr;
    p.wdata = data;
    p.size = 3'd2;
    posted.push_back(p);
  endfunction

  task automatic complete_posted();
    ahb_response_t r;
    posted_t p;
    while (posted.size() != 0) begin
      p = posted.pop_front();
      u_ahb.wait_done(p.id, r);
      sb.settle_transfer(p.write, p.addr, p.wdata, p.size, -1, -1, r);
    end
  endtask

  // A set into the shadow registers in random order, whole or only what differs
  task automatic load_set(input set_t s, input bit changes_only);
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    sb.set_writes(s, changes_only, addrs, values);
    foreach (addrs[i])
      write_register(addrs[i], values[i]);
  endtask

  task automatic write_set(input set_t s);
    load_set(s, 0);
  endtask

  task automatic write_changes(input set_t s);
    load_set(s, 1);
  endtask

  // Poll until the core acknowledges
  task automatic wait_commit();
    ahb_response_t r;
    for (int i = 0; i < 200; i++) begin
      transfer(0, STATUS, '0, 3'd2, -1, -1, r);
      if (r.result == RESULT_OKAY && r.rdata[COMMIT_PENDING] === 1'b0) begin
        sb.commit_seen_clear();
        return;
      end
    end
    bench_fail("commit not acknowledged");
  endtask

  task automatic commit(input bit wait_for_ack = 1);
    ahb_response_t r;
    transfer(1, COMMIT, 32'h1, 3'd2, -1, -1, r);
    if (r.result != RESULT_OKAY)
      return;
    transfer(0, COMMIT, '0, 3'd2, -1, -1, r);
    if (r.result == RESULT_OKAY && r.addr_time < sb.commit_write_time + 9.0
        && sb.core_reset_view(r.addr_time) == 0 && r.rdata[0] !== 1'b1)
      bench_fail("COMMIT_PENDING not set after a commit");
    if (wait_for_ack)
      wait_commit();
  endtask

  task automatic configure(input set_t s);
    write_changes(s);
    commit();
  endtask

  //--------------------------------------------------------------------------
  // Coefficients
  //--------------------------------------------------------------------------

  function automatic logic [11:0] coef_address(input int p, input int r);
    return COEF_BASE + 12'(p * 16 + r * 4);
  endfunction

  function automatic void write_phase(input int p, input logic [11:0] taps[8]);
    for (int r = 0; r < 4; r++)
      post_write(coef_address(p, r), {4'd0, taps[2 * r + 1], 4'd0, taps[2 * r]});
  endfunction

  // Windowed sinc, or random taps
  task automatic load_coefficients(input bit random_taps);
    logic [11:0] taps[8];
    real x;
    real h;
    for (int p = 0; p < 128; p++) begin
      for (int t = 0; t < 8; t++) begin
        x = real'(t - 3) - real'(p) / 128.0;
        if (x > -0.000001 && x < 0.000001)
          h = 1.0;
        else
          h = $sin(3.14159265358979 * x) / (3.14159265358979 * x);
        h = h * (0.54 + 0.46 * $cos(3.14159265358979 * x / 4.5)) * 2048.0;
        if (h > 2047.0)
          h = 2047.0;
        taps[t] = random_taps ? 12'($urandom) : 12'($rtoi(h >= 0.0 ? h + 0.5 : h - 0.5));
      end
      write_phase(p, taps);
      if (p % 8 == 7)
        complete_posted();
    end
    complete_posted();
  endtask

  task automatic read_coefficients(input int first, input int last);
    for (int p = first; p <= last; p++)
      for (int r = 0; r < 4; r++)
        check_register(coef_address(p, r));
  endtask

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  task automatic push_frame(input bit keystone, input int pairs, input int chirps, input int flaws = 0);
    beat_t beats[$];
    sb.make_frame(pairs, chirps, flaws, beats);
    foreach (beats[i])
      if (keystone)
        u_ks_source.push(beats[i]);
      else
        u_sp_source.push(beats[i]);
  endtask

  task automatic push_junk(input bit keystone, input int count);
    beat_t beats[$];
    sb.make_junk(count, beats);
    foreach (beats[i])
      if (keystone)
        u_ks_source.push(beats[i]);
      else
        u_sp_source.push(beats[i]);
  endtask

  task automatic push_frames(input int pairs, input int chirps, input int count, input bit keystone_too);
    for (int f = 0; f < count; f++) begin
      push_frame(0, pairs, chirps);
      if (keystone_too)
        push_frame(1, pairs, chirps);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_source_empty(input bit keystone);
    while ((keystone ? u_ks_source.pending() : u_sp_source.pending()) != 0)
      @(posedge clk);
  endtask

  // All offered input taken and every expected output seen
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (u_sp_source.pending() == 0 && u_ks_source.pending() == 0 && sb.outputs_done()
          && spec_out_tvalid !== 1'b1 && ks_out_tvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // After an abort, wait for the keystone output to stop, then close the
  // frames that were cut short
  task automatic drop_aborted();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = ks_out_tvalid === 1'b1 ? 0 : quiet + 1;
    end
    sb.drop_aborted();
  endtask

  task automatic set_stream_rates(input int source_gap, input int sink_ready);
    u_sp_source.gap_percent = source_gap;
    u_ks_source.gap_percent = source_gap;
    u_sp_sink.ready_percent = sink_ready;
    u_ks_sink.ready_percent = sink_ready;
  endtask

  function automatic set_t base_set(input int pairs, input int chirps);
    set_t s;
    s = reset_set();
    s.sp_enable = 1;
    s.ks_enable = 1;
    s.pairs = pairs;
    s.chirps = chirps;
    s.p0 = $urandom;
    s.s0 = $urandom;
    s.s1 = $urandom;
    s.q = $urandom;
    return s;
  endfunction

  // Keystone scale within 2% fractional bandwidth over the chirp
  function automatic void keystone_scale(inout set_t s, input int sign);
    longint slope;
    slope = longint'(0.02 / real'(2 * s.pairs) * 4294967296.0);
    s.c0 = 32'h0100_0000 - 32'(sign * 167772);
    s.c1 = 32'(sign * slope);
    s.c2 = 32'(sign * int'($urandom_range(64)));
  endfunction

  // Read EVENTS and clear what is set
  task automatic clear_events();
    logic [31:0] data;
    read_register(EVENTS, data);
    if (data[EVENT_COUNT-1:0] != 0)
      write_register(EVENTS, data);
  endtask

  task automatic expect_event(input int b, input bit value);
    logic [31:0] data;
    read_register(EVENTS, data);
    if (data[b] !== value)
      bench_fail($sformatf("EVENTS bit %0d is %b, expected %b", b, data[b], value));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Both resets from the start, checks armed once they have acted
  task automatic start(input realtime length);
    fork
      both_resets(length);
      begin
        wait_cycles(10);
        judge = 1;
      end
    join
    wait_cycles(30);
  endtask

  // Only the sb.shadow registers that differ
  task automatic wait_spectral_frames(input int count);
    while (sb.sp_frames.size() < count)
      @(posedge clk);
  endtask

  task automatic wait_spectral_accepted(input longint count);
    while (sb.sp_accepted < count)
      @(posedge clk);
  endtask

  // Wait until the fabric sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      read_register(STATUS, data);
      if (data[CORE_IN_RESET] === 1'b0 && sb.core_reset_view($realtime) == 0)
        return;
    end
    bench_fail("STATUS.CORE_IN_RESET stays set");
  endtask

  // A frame offered to a pass that must take it soon
  task automatic expect_taken(input int frames_before);
    for (int i = 0; i < 400; i++) begin
      if (sb.sp_frames.size() > frames_before)
        return;
      @(posedge clk);
    end
    bench_fail("spectral frame not taken by an enabled pass");
  endtask

  task automatic final_checks();
    logic [31:0] data;
    drain();
    read_register(EVENTS, data);
    check_register(STATUS);
  endtask

  //--------------------------------------------------------------------------

  task automatic run_workload();
    set_t s;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    int sp_chirp_cycles;
    int ks_chirp_cycles;
    start(30.0);
    load_coefficients(0);
    s = base_set(256, 12);
    keystone_scale(s, 1);
    write_register(IRQ_ENABLE, 32'h3);
    configure(s);
    set_stream_rates(0, 100);
    wait_cycles(50);
    sb.measure = 1;
    push_frames(256, 12, 3, 1);
    drain();
    sb.measure = 0;
    load_start = sb.first_ks_output_time;
    load_end = sb.last_sp_input_time;

    sb.expect_sp_busy = 0;
    sb.expect_ks_busy = 0;
    expect_event(SP_FRAME_DONE, 1);
    expect_event(KS_FRAME_DONE, 1);
    clear_events();
    sb.expect_sp_busy = 2;
    sb.expect_ks_busy = 2;

    // Idle, configured and enabled
    wait_cycles(20);
    idle_start = $realtime;
    gate_idle::open_window();
    #2100.0;
    gate_idle::close_window();
    idle_end = $realtime;

    sp_chirp_cycles = 0;
    for (int i = 3; i < sb.sp_chirp_start.size(); i++)
      if (int'(sb.sp_chirp_start[i] - sb.sp_chirp_start[i - 1]) > sp_chirp_cycles)
        sp_chirp_cycles = int'(sb.sp_chirp_start[i] - sb.sp_chirp_start[i - 1]);
    ks_chirp_cycles = 0;
    for (int i = 2; i < sb.ks_chirp_start.size(); i++)
      if (int'(sb.ks_chirp_start[i] - sb.ks_chirp_start[i - 1]) > ks_chirp_cycles)
        ks_chirp_cycles = int'(sb.ks_chirp_start[i] - sb.ks_chirp_start[i - 1]);
    if (sb.sp_chirp_start.size() != 36 || sb.ks_chirp_start.size() != 36)
      bench_fail($sformatf("workload saw %0d spectral and %0d keystone chirps, expected 36",
                           sb.sp_chirp_start.size(), sb.ks_chirp_start.size()));

    $display("FIGURE spectral_chirp_cycles %0d", sp_chirp_cycles);
    $display("FIGURE keystone_chirp_cycles %0d", ks_chirp_cycles);
    $display("FIGURE spectral_latency_cycles %0d", sb.sp_latency_max);
    $display("FIGURE keystone_latency_cycles %0d", sb.ks_latency_max);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    if (sp_chirp_cycles > CHIRP_CYCLES_LIMIT || ks_chirp_cycles > CHIRP_CYCLES_LIMIT)
      bench_fail($sformatf("chirp cycles above %0d", CHIRP_CYCLES_LIMIT));
    if (sb.sp_latency_max > SPECTRAL_LATENCY_LIMIT)
      bench_fail($sformatf("spectral latency above %0d cycles", SPECTRAL_LATENCY_LIMIT));
    if (sb.ks_latency_max > KEYSTONE_LATENCY_LIMIT)
      bench_fail($sformatf("keystone latency above %0d cycles", KEYSTONE_LATENCY_LIMIT));
    if (load_end - load_start < 2000.0)
      bench_fail("full-load window shorter than 2 us");
  endtask

  //--------------------------------------------------------------------------

  task automatic run_random();
    set_t s;
    int pairs;
    int chirps;
    int pairs_choice[$];
    int iterations;
    pairs_choice = '{1, 2, 3, 4, 5, 7, 8, 13, 16, 32, 64};
    iterations = 40;
    void'($value$plusargs("iterations=%d", iterations));
    start(30.0);
    u_ahb.idle_percent = 20;
    u_ahb.other_wait_percent = 40;
    load_coefficients(1);
    write_register(IRQ_ENABLE, 32'($urandom_range(127)));
    for (int iteration = 0; iteration < iterations; iteration++) begin
      pairs = pairs_choice[$urandom_range(pairs_choice.size() - 1)];
      chirps = $urandom_range(3) == 0 ? $urandom_range(24, 12) : $urandom_range(8, 1);
      if (iteration == iterations - 1) begin
        pairs = 256;
        chirps = 2;
      end
      s = base_set(pairs, chirps);
      if ($urandom_range(3) == 0) begin
        s.c0 = 32'h0100_0000 + 32'($urandom_range(32'h0020_0000)) - 32'h0010_0000;
        s.c1 = 32'($urandom_range(32'h0100_0000)) - 32'h0080_0000;
        s.c2 = 32'($urandom_range(32'h0002_0000)) - 32'h0001_0000;
      end else
        keystone_scale(s, $urandom_range(1) ? 1 : -1);
      write_set(s);
      if (u_ahb.requests.size() == 0)
        void'(u_ahb.issue(0, NONSEQ, 1, CTRL, 3'd2, $urandom));
      commit();
      u_sp_source.gap_percent = $urandom_range(3) * 15;
      u_ks_source.gap_percent = $urandom_range(3) * 15;
      u_sp_sink.ready_percent = 100 - $urandom_range(3) * 20;
      u_ks_sink.ready_percent = 100 - $urandom_range(3) * 20;
      u_sp_source.burst_length = iteration % 4 == 1 ? $urandom_range(12, 1) : 0;
      u_ks_source.burst_length = iteration % 4 == 2 ? $urandom_range(12, 1) : 0;
      u_sp_sink.burst_length = iteration % 3 == 1 ? $urandom_range(12, 1) : 0;
      u_ks_sink.burst_length = iteration % 3 == 2 ? $urandom_range(12, 1) : 0;
      push_frames(pairs, chirps, $urandom_range(3, 1), 1);
      if ($urandom_range(2) == 0)
        u_ks_sink.stall($urandom_range(1500, 200));
      if ($urandom_range(3) == 0)
        u_sp_sink.stall(iteration % 8 == 3 ? 3000 : $urandom_range(300, 50));
      wait_source_empty(0);
    end
    drain();
    expect_event(SP_FRAME_DONE, 1);
    expect_event(KS_FRAME_DONE, 1);
    expect_event(SP_FRAMING_ERROR, 0);
    expect_event(KS_FRAMING_ERROR, 0);
    clear_events();
  endtask

  //--------------------------------------------------------------------------

  task automatic run_errors();
    set_t s;
    ahb_response_t r;
    logic [31:0] data;
    int flaws[$];
    int unmapped[$];
    start(30.0);
    load_coefficients(1);
    write_register(IRQ_ENABLE, 32'h7f);
    s = base_set(4, 3);
    keystone_scale(s, 1);
    configure(s);

    // Hunting discards beats without error
    push_junk(0, 9);
    push_junk(1, 9);
    push_frames(4, 3, 1, 1);
    drain();
    expect_event(SP_FRAMING_ERROR, 0);
    expect_event(KS_FRAMING_ERROR, 0);
    clear_events();

    // Framing errors, one pass at a time and then both
    flaws = '{FLAW_NO_LAST, FLAW_EXTRA_LAST, FLAW_LATE_USER, FLAW_NO_USER};
    foreach (flaws[i]) begin
      for (int pass = 0; pass < 3; pass++) begin
        push_frame(0, 4, 3, pass != 1 ? flaws[i] : 0);
        push_frame(1, 4, 3, pass != 0 ? flaws[i] : 0);
        drain();
        expect_event(SP_FRAMING_ERROR, pass != 1);
        expect_event(KS_FRAMING_ERROR, pass != 0);
        clear_events();
        expect_event(SP_FRAMING_ERROR, 0);
        expect_event(KS_FRAMING_ERROR, 0);
      end
    end

    // Out-of-window taps: 1.1 times the chirp index runs past m + 5
    s = base_set(2, 64);
    s.c0 = 32'h0119_999a;
    s.c1 = '0;
    s.c2 = '0;
    configure(s);
    push_frames(2, 64, 1, 1);
    drain();
    expect_event(KS_RANGE_ERROR, 1);
    clear_events();

    // Out-of-frame taps inside the window set nothing
    s = base_set(8, 9);
    s.c0 = 32'h0104_0000;
    s.c1 = 32'h0001_0000;
    s.c2 = 32'hffff_ff00;
    configure(s);
    push_frames(8, 9, 2, 1);
    drain();
    expect_event(KS_RANGE_ERROR, 0);
    clear_events();

    // Busy inside a frame and idle after it
    push_frames(8, 9, 1, 1);
    wait_spectral_accepted(sb.sp_accepted + 5);
    u_sp_source.hold = 1;
    u_ks_source.hold = 1;
    wait_cycles(100);
    sb.expect_sp_busy = 1;
    sb.expect_ks_busy = 1;
    check_register(STATUS);
    u_sp_source.hold = 0;
    u_ks_source.hold = 0;
    drain();
    wait_cycles(20);
    sb.expect_sp_busy = 0;
    sb.expect_ks_busy = 0;
    check_register(STATUS);
    sb.expect_sp_busy = 2;
    sb.expect_ks_busy = 2;
    clear_events();

    // Sizes other than a word, and holes in the map
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        transfer(1, SP_P0, $urandom, 3'(size), EXPECT_ERROR, WAITS_ANY, r);
        transfer(0, SP_P0, '0, 3'(size), EXPECT_ERROR, WAITS_ANY, r);
        transfer(1, coef_address(3, 1), $urandom, 3'(size), EXPECT_ERROR, WAITS_ANY, r);
      end
    check_register(SP_P0);
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h028, 12'h02c, 12'h04c, 12'h050, 12'h0fc, 12'h100, 12'h400, 12'h7fc};
    foreach (unmapped[i]) begin
      transfer(1, 12'(unmapped[i]), 32'hffff_ffff, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
      transfer(0, 12'(unmapped[i]), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    end
    check_all_registers();

    // Fields that are not there
    write_register(CTRL, 32'hffff_fffc | {30'd0, sb.shadow.ks_enable, sb.shadow.sp_enable});
    write_register(CHIRP_LENGTH, 32'hffff_ff00 | 32'(sb.shadow.pairs - 1));
    write_register(FRAME_LENGTH, 32'hffff_ff80 | 32'(sb.shadow.chirps - 1));
    write_register(IRQ_ENABLE, 32'hffff_ff80);
    write_register(STATUS, 32'hffff_ffff);
    write_register(COMMIT, 32'hffff_fffe);
    write_register(EVENTS, 32'hffff_ff80);
    check_all_registers();
    write_register(IRQ_ENABLE, 32'h7f);

    // IDLE and BUSY to this slave, and transfers to another slave with wait states
    u_ahb.other_wait_percent = 60;
    for (int i = 0; i < 12; i++) begin
      void'(u_ahb.issue(1, i % 2 ? BUSY : IDLE, 1, 12'(SP_P0 + 4 * (i % 4)), 3'd2, $urandom));
      void'(u_ahb.issue(0, NONSEQ, i % 3 != 0, 12'(CTRL + 4 * (i % 16)), 3'd2, $urandom));
      check_register(12'(SP_P0 + 4 * (i % 4)));
      check_register(CTRL);
    end
    u_ahb.other_wait_percent = 0;
    check_all_registers();

    // Write one to clear, one bit at a time, with irq following
    s = base_set(1, 1);
    s.ks_enable = 0;
    configure(s);
    for (int b = 0; b < 2; b++) begin
      write_register(IRQ_ENABLE, 32'h1 << b);
      push_frame(0, 1, 1);
      drain();
      wait_cycles(40);
      expect_event(SP_FRAME_DONE, 1);
      write_register(EVENTS, 32'h0);
      expect_event(SP_FRAME_DONE, 1);
      write_register(EVENTS, 32'h7e);
      expect_event(SP_FRAME_DONE, 1);
      write_register(IRQ_ENABLE, 32'h0);
      write_register(IRQ_ENABLE, 32'h1 << b);
      write_register(EVENTS, 32'h1);
      expect_event(SP_FRAME_DONE, 0);
    end
    s = base_set(1, 1);
    s.ks_enable = 0;
    for (int b = 0; b < EVENT_COUNT; b++) begin
      write_register(IRQ_ENABLE, 32'h1 << b);
      push_frame(0, 1, 1, b == SP_FRAMING_ERROR ? FLAW_NO_USER | FLAW_NO_LAST : 0);
      drain();
      wait_cycles(40);
      clear_events();
    end
    write_register(IRQ_ENABLE, 32'h7f);
  endtask

  //--------------------------------------------------------------------------

  task automatic run_coefficients();
    set_t s;
    set_t off;
    ahb_response_t r;
    logic [11:0] taps[8];
    int word;
    bit write;
    int written[$];
    start(30.0);
    u_ahb.idle_percent = 10;
    load_coefficients(1);
    read_coefficients(0, 127);

    // The staged words go to the phase of the fourth write
    for (int r2 = 0; r2 < 3; r2++)
      write_register(coef_address(5, r2), $urandom);
    write_register(coef_address(9, 3), $urandom);
    read_coefficients(5, 5);
    read_coefficients(9, 9);

    // Refused while the keystone pass is enabled
    write_register(IRQ_ENABLE, 32'h20);
    s = base_set(8, 4);
    keystone_scale(s, 1);
    configure(s);
    for (int r2 = 0; r2 < 3; r2++)
      write_register(coef_address(11, r2), $urandom);
    transfer(1, coef_address(11, 3), $urandom, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    transfer(0, coef_address(11, 1), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    expect_event(COEF_ACCESS_ERROR, 1);
    clear_events();
    push_frames(8, 4, 2, 1);
    wait_spectral_accepted(sb.sp_accepted + 6);
    transfer(0, coef_address(11, 2), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    drain();

    // Refused with the keystone pass enabled alone
    off = s;
    off.sp_enable = 0;
    write_changes(off);
    commit();
    transfer(1, coef_address(11, 3), $urandom, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    transfer(0, coef_address(11, 0), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    write_changes(s);
    commit();
    clear_events();

    // Refused while a keystone beat is in flight after an abort
    push_frames(8, 6, 1, 1);
    while (sb.ks_moved == 0 || sb.ks_out_frames.size() == 0 || sb.ks_out_chirp == 0)
      @(posedge clk);
    u_ks_sink.stall(100000);
    while (ks_out_tvalid !== 1'b1)
      @(posedge clk);
    off = s;
    off.sp_enable = 0;
    off.ks_enable = 0;
    write_changes(off);
    commit();
    wait_cycles(20);
    transfer(0, coef_address(2, 2), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    transfer(1, coef_address(11, 3), $urandom, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
    expect_event(COEF_ACCESS_ERROR, 1);
    clear_events();
    u_ks_sink.stall(0);
    drop_aborted();
    read_coefficients(11, 11);
    for (int t = 0; t < 8; t++)
      taps[t] = 12'($urandom);
    write_phase(0, taps);
    write_phase(127, taps);
    complete_posted();
    read_coefficients(0, 0);
    read_coefficients(127, 127);

    // Enabled again: the pass hunts through what is left and uses the new table
    write_changes(s);
    commit();
    push_frames(8, 6, 2, 1);
    drain();
    u_ahb.idle_percent = 0;
    read_coefficients(120, 127);

    // Refused accesses while the keystone pass streams. Every word of the
    // window is read or written once, 0 to 5 idle hclk cycles apart, so the
    // requests meet the reader's issues at every offset.
    s = base_set(32, 16);
    keystone_scale(s, 1);
    configure(s);
    set_stream_rates(0, 100);
    for (int k = 0; k < 512; k++) begin
      word = k * 37 % 512;
      write = $urandom_range(1);
      if (u_ks_source.pending() < 512)
        push_frames(32, 16, 1, 1);
      repeat ($urandom_range(5))
        @(posedge hclk);
      if (write && word % 4 != 3)
        transfer(1, COEF_BASE + 12'(word * 4), $urandom, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
      else
        transfer(write, COEF_BASE + 12'(word * 4), $urandom, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
      if (write && word % 4 == 3)
        written.push_back(word / 4);
    end
    drain();
    expect_event(COEF_ACCESS_ERROR, 1);
    clear_events();
    for (int i = 0; i < 4 && i < written.size(); i++)
      read_coefficients(written[i], written[i]);
  endtask

  //--------------------------------------------------------------------------

  task automatic run_reconfigure();
    set_t a;
    set_t b;
    set_t c;
    ahb_response_t r;
    int frames_before;
    start(30.0);
    load_coefficients(0);
    set_stream_rates(10, 90);

    // Commit between frames, after the phasors of the next frame are parked
    a = base_set(16, 4);
    keystone_scale(a, 1);
    configure(a);
    push_frames(16, 4, 1, 1);
    drain();
    b = a;
    b.p0 = a.p0 + 32'h4000_0000;
    b.c1 = a.c1 + 32'h100;
    write_changes(b);
    commit();
    frames_before = sb.sp_frames.size();
    push_frames(16, 4, 1, 1);
    drain();
    if (sb.sp_frames[frames_before].candidates.size() != 1 || sb.sp_frames[frames_before].candidates[0] != sb.sets.size() - 1)
      bench_fail("testbench: frame after an acknowledged commit not bound to it");

    // Commit during a frame
    c = b;
    c.s0 = $urandom;
    c.q = $urandom;
    c.c0 = b.c0 + 32'h1000;
    push_frames(16, 4, 1, 1);
    wait_spectral_accepted(sb.sp_accepted + 20);
    write_changes(c);
    commit();
    push_frames(16, 4, 1, 1);
    drain();

    // A frame starts between two sb.shadow writes
    c.s0 = $urandom;
    write_register(SP_S0, c.s0);
    frames_before = sb.sp_frames.size();
    push_frames(16, 4, 1, 1);
    wait_spectral_frames(frames_before + 1);
    c.s1 = $urandom;
    write_register(SP_S1, c.s1);
    commit();
    push_frames(16, 4, 1, 1);
    drain();

    // Shadow write and a second commit while a commit is pending
    c.p0 = $urandom;
    write_register(SP_P0, c.p0);
    transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
    c.p0 = $urandom;
    transfer(1, SP_P0, c.p0, 3'd2, EXPECT_OKAY, WAITS_SOME, r);
    check_register(SP_P0);
    push_frames(16, 4, 1, 1);
    drain();
    transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
    transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_SOME, r);
    wait_commit();
    push_frames(16, 4, 1, 1);
    drain();

    // Two commits before a frame
    c.p0 = $urandom;
    write_register(SP_P0, c.p0);
    commit();
    c.c2 = c.c2 + 32'h10;
    c.q = $urandom;
    write_changes(c);
    commit();
    push_frames(16, 4, 1, 1);
    drain();

    // Keystone frame F+1 keeps the set of spectral frame F+1 although B lands
    // before it starts
    a = base_set(8, 6);
    keystone_scale(a, 1);
    b = a;
    keystone_scale(b, -1);
    b.p0 = $urandom;
    write_changes(a);
    commit();
    frames_before = sb.sp_frames.size();
    push_frame(0, 8, 6);
    push_frame(0, 8, 6);
    push_frame(1, 8, 6);
    wait_spectral_frames(frames_before + 2);
    write_changes(b);
    commit();
    wait_cycles(50);
    push_frame(1, 8, 6);
    push_frames(8, 6, 1, 1);
    drain();
    if (sb.sp_frames[frames_before + 1].candidates.size() != 1
        || sb.sets[sb.sp_frames[frames_before + 1].candidates[0]].c1 != a.c1)
      bench_fail("testbench: spectral frame F+1 not bound to set A");

    // Commits that land in the last beats of a frame, with the next frame
    // right behind it and the phase generator already in it
    u_sp_sink.burst_length = 6;
    for (int k = 0; k < 12; k++) begin
      longint first;
      a.p0 = $urandom;
      a.q = $urandom;
      write_changes(a);
      first = sb.sp_accepted;
      push_frames(8, 6, 2, 1);
      wait_spectral_accepted(first + 48 - 2 * k);
      commit();
      drain();
    end
    u_sp_sink.burst_length = 0;

    // Commits that land close to a frame start
    for (int k = 0; k < 10; k++) begin
      a.p0 = $urandom;
      a.s1 = $urandom;
      a.c0 = 32'h0100_0000 + 32'($urandom_range(32'h8000)) - 32'h4000;
      write_changes(a);
      fork
        commit();
        begin
          wait_cycles(k * 3);
          push_frames(8, 6, 1, 1);
        end
      join
      drain();
    end
  endtask

  //--------------------------------------------------------------------------

  task automatic run_short_frames();
    set_t one;
    set_t s[3];
    int chirps[3];
    int pairs[3];
    chirps = '{1, 2, 4};
    pairs = '{1, 4, 8};
    start(30.0);
    load_coefficients(0);
    for (int i = 0; i < 3; i++) begin
      one = base_set(pairs[i], chirps[i]);
      keystone_scale(one, i == 1 ? -1 : 1);
      s[i] = one;
    end

    // Each length back to back while ks_out is held low
    for (int i = 0; i < 3; i++) begin
      write_changes(s[i]);
      commit();
      u_ks_sink.stall(3000);
      push_frames(pairs[i], chirps[i], 7, 1);
      drain();
    end

    // M = 4 back to back at full rate
    write_changes(s[2]);
    commit();
    push_frames(pairs[2], chirps[2], 8, 1);
    drain();

    // Mixed lengths, one commit per frame
    set_stream_rates(20, 70);
    u_ks_sink.stall(2000);
    for (int f = 0; f < 12; f++) begin
      write_changes(s[f % 3]);
      commit();
      push_frames(pairs[f % 3], chirps[f % 3], 1, 1);
      wait_source_empty(0);
      if (f == 6)
        u_ks_sink.stall(1500);
    end
    drain();
  endtask

  //--------------------------------------------------------------------------

  task automatic run_long_frames();
    set_t a;
    set_t b;
    start(30.0);
    load_coefficients(0);
    a = base_set(16, 128);
    keystone_scale(a, 1);
    b = base_set(16, 128);
    keystone_scale(b, -1);
    configure(a);
    set_stream_rates(10, 90);
    push_frames(16, 128, 1, 1);
    wait_spectral_accepted(64 * 16);
    write_changes(b);
    commit();
    push_frames(16, 128, 2, 1);
    wait_cycles(3000);
    u_ks_sink.stall(1200);
    drain();
  endtask

  //--------------------------------------------------------------------------

  task automatic run_core_reset();
    set_t s;
    set_t off;
    ahb_response_t r;
    longint target;
    int attempts;
    start(30.0);
    load_coefficients(0);
    s = base_set(256, 128);
    keystone_scale(s, 1);
    write_register(IRQ_ENABLE, 32'h40);
    configure(s);

    // Core reset after beat 100 of chirp 7, both sources still offering
    push_frame(0, 256, 9);
    push_frame(1, 256, 9);
    target = sb.sp_accepted + 7 * 256 + 101;
    wait_spectral_accepted(target);
    #($urandom_range(600) / 1000.0);
    fork
      core_reset(120.0);
      begin
        #16.0;
        check_register(STATUS);
        transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
        check_register(COMMIT);
        transfer(0, coef_address(4, 1), '0, 3'd2, EXPECT_ERROR, WAITS_ANY, r);
        if (r.waits > 1)
          bench_fail("coefficient access in core reset not refused at once");
        s.chirps = 16;
        write_register(FRAME_LENGTH, 32'(s.chirps - 1));
        check_all_registers(1);
        expect_event(CORE_RESET, 1);
      end
    join
    check_register(STATUS);

    // Commit in the first hclk cycle after the reset ends, repeated until taken
    @(posedge hclk);
    attempts = 0;
    do begin
      transfer(1, COMMIT, 32'h1, 3'd2, -1, -1, r);
      attempts++;
    end while (r.result != RESULT_OKAY && attempts < 20);
    wait_commit();
    clear_events();

    // Both passes hunt through the rest of the old frame
    push_junk(0, 50);
    push_junk(1, 50);
    push_frames(256, 16, 1, 1);
    drain();

    // An abort in mid-chirp, then hunting again
    push_frame(0, 256, 5);
    push_frame(1, 256, 5);
    wait_spectral_accepted(sb.sp_accepted + 3 * 256 + 51);
    off = s;
    off.sp_enable = 0;
    off.ks_enable = 0;
    write_changes(off);
    commit();
    wait_cycles(100);
    drop_aborted();
    write_changes(s);
    commit();
    push_frames(256, 16, 1, 1);
    drain();

    // A core reset that cuts a coefficient access
    fork
      transfer(0, coef_address(6, 2), '0, 3'd2, -1, -1, r);
      begin
        @(posedge hclk);
        @(posedge hclk);
        core_reset(30.0);
      end
    join
    wait_core_ready();
    read_coefficients(6, 6);
    expect_event(CORE_RESET, 1);
    clear_events();

    // A coefficient read in the first hclk cycle after the core reset ends
    core_reset(25.0);
    @(posedge hclk);
    attempts = 0;
    do begin
      transfer(0, coef_address(7, 3), '0, 3'd2, -1, -1, r);
      attempts++;
    end while (r.result != RESULT_OKAY && attempts < 20);
    clear_events();

    // And a full frame
    s = base_set(64, 8);
    keystone_scale(s, -1);
    configure(s);
    push_frames(64, 8, 2, 1);
    drain();
  endtask

  //--------------------------------------------------------------------------

  task automatic run_fabric_reset();
    set_t a;
    set_t b;
    ahb_response_t r;
    ahb_response_t r2;
    int id;
    int id2;
    start(30.0);
    load_coefficients(0);
    a = base_set(8, 4);
    keystone_scale(a, 1);
    configure(a);
    write_register(IRQ_ENABLE, 32'h7f);

    // In mid-frame: the core finishes its frames with the committed set
    push_frames(8, 4, 3, 1);
    wait_spectral_accepted(sb.sp_accepted + 20);
    fabric_reset(25.0);
    check_all_registers();
    drain();
    wait_core_ready();
    check_all_registers(1);

    // In mid-commit: the core takes the whole set or none of it
    for (int k = 0; k < 8; k++) begin
      b = a;
      b.p0 = $urandom;
      b.c0 = a.c0 + 32'(k * 64);
      write_set(b);
      transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
      #(k * hclk_period_ns / 2.0 + 0.1);
      fabric_reset(22.0);
      check_register(COMMIT);
      push_frames(8, 4, 1, 1);
      drain();
      a.p0 = $urandom;
      write_set(a);
      commit();
      push_frames(8, 4, 1, 1);
      drain();
    end

    // In mid-event crossing: the event is lost with the register file
    b = base_set(1, 1);
    b.ks_enable = 0;
    write_set(b);
    commit();
    for (int k = 0; k < 8; k++) begin
      longint moved;
      write_register(IRQ_ENABLE, 32'h7f);
      moved = sb.sp_moved;
      push_frame(0, 1, 1);
      while (sb.sp_moved == moved)
        @(posedge clk);
      #(k * 1.6 + 0.05);
      fabric_reset(21.0);
      write_register(IRQ_ENABLE, 32'h7f);
      wait_cycles(60);
      check_register(EVENTS);
    end

    // The first transfer in the first hclk cycle after hresetn rises
    for (int order = 0; order < 2; order++) begin
      fork
        fabric_reset(25.0);
        begin
          #3.0;
          if (order == 0) begin
            id = u_ahb.issue(1, NONSEQ, 1, SP_P0, 3'd2, 32'h1357_9bdf);
            id2 = u_ahb.issue(1, NONSEQ, 0, CHIRP_LENGTH, 3'd2, '0);
          end else begin
            id = u_ahb.issue(1, NONSEQ, 0, FRAME_LENGTH, 3'd2, '0);
            id2 = u_ahb.issue(1, NONSEQ, 1, KS_C1, 3'd2, 32'h2468_ace0);
          end
        end
      join
      u_ahb.wait_done(id, r);
      u_ahb.wait_done(id2, r2);
      if (r.addr_time > sb.fabric_release + hclk_period_ns + 0.01)
        bench_fail("testbench: first transfer after hresetn not in the first cycle");
      if (r.result != RESULT_OKAY || r2.result != RESULT_OKAY)
        bench_fail("transfer in the first cycle after hresetn not completed with OKAY");
      if (order == 0) begin
        sb.settle_transfer(1, SP_P0, 32'h1357_9bdf, 3'd2, EXPECT_OKAY, WAITS_ANY, r);
        sb.settle_transfer(0, CHIRP_LENGTH, '0, 3'd2, EXPECT_OKAY, WAITS_ANY, r2);
      end else begin
        sb.settle_transfer(0, FRAME_LENGTH, '0, 3'd2, EXPECT_OKAY, WAITS_ANY, r);
        sb.settle_transfer(1, KS_C1, 32'h2468_ace0, 3'd2, EXPECT_OKAY, WAITS_ANY, r2);
      end
      check_all_registers();
    end

    // A fabric reset that cuts a coefficient access
    a = base_set(8, 4);
    a.sp_enable = 0;
    a.ks_enable = 0;
    write_set(a);
    commit();
    wait_cycles(300);
    fork
      transfer(0, coef_address(12, 1), '0, 3'd2, -1, -1, r);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #0.4;
        fabric_reset(20.0);
      end
    join
    read_coefficients(12, 13);

    // irq falls with hresetn, and the core keeps its set
    a.sp_enable = 1;
    a.ks_enable = 1;
    keystone_scale(a, -1);
    write_set(a);
    commit();
    write_register(IRQ_ENABLE, 32'h7f);
    push_frames(8, 4, 1, 1);
    drain();
    wait_cycles(40);
    fabric_reset(20.0);
    push_frames(8, 4, 2, 1);
    drain();
  endtask

  //--------------------------------------------------------------------------

  task automatic run_reset_sweep();
    set_t s;
    ahb_response_t r;
    int frames_before;
    start(30.0);
    s = base_set(1, 1);
    s.ks_enable = 0;
    configure(s);

    // Core reset alone in each cycle of a commit
    for (int k = 0; k < 12; k++) begin
      s.p0 = $urandom;
      write_changes(s);
      transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
      #(k * hclk_period_ns / 2.0 + 0.05);
      core_reset(20.0);
      wait_core_ready();
      check_all_registers(1);
      wait_commit();
      expect_event(CORE_RESET, 1);
      clear_events();
      s.p0 = $urandom;
      write_changes(s);
      commit();
      frames_before = sb.sp_frames.size();
      push_frame(0, 1, 1);
      expect_taken(frames_before);
      drain();
      clear_events();
    end

    // Fabric reset alone in each cycle of a commit
    for (int k = 0; k < 12; k++) begin
      s.p0 = $urandom;
      write_set(s);
      transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
      #(k * hclk_period_ns / 2.0 + 0.05);
      fabric_reset(20.0);
      check_register(COMMIT);
      frames_before = sb.sp_frames.size();
      push_frame(0, 1, 1);
      expect_taken(frames_before);
      drain();
      s.p0 = $urandom;
      write_set(s);
      commit();
      push_frame(0, 1, 1);
      drain();
      wait_cycles(40);
      clear_events();
    end

    // Each reset alone in each cycle of an event crossing
    for (int k = 0; k < 24; k++) begin
      longint moved;
      moved = sb.sp_moved;
      push_frame(0, 1, 1);
      while (sb.sp_moved == moved)
        @(posedge clk);
      #((k / 2) * 1.3 + 0.05);
      if (k % 2 == 0) begin
        fabric_reset(20.0);
        write_register(IRQ_ENABLE, 32'h7f);
        wait_cycles(60);
        check_register(EVENTS);
        write_set(s);
        commit();
      end else begin
        core_reset(20.0);
        wait_core_ready();
        expect_event(CORE_RESET, 1);
        clear_events();
        write_changes(s);
        commit();
      end
      clear_events();
    end

    // With an odd number of commits done, hresetn alone at phases of clk
    for (int p = 0; p < 16; p++) begin
      s.p0 = $urandom;
      write_set(s);
      commit();
      write_register(IRQ_ENABLE, 32'h7f);
      @(posedge clk);
      #(p * period_ns / 16.0 + 0.001);
      fabric_reset(20.0);
      write_register(IRQ_ENABLE, 32'h7f);
      wait_cycles(60);
      check_register(EVENTS);
      check_register(COMMIT);
      check_register(STATUS);
      frames_before = sb.sp_frames.size();
      push_frame(0, 1, 1);
      expect_taken(frames_before);
      drain();
      s.p0 = $urandom;
      write_set(s);
      commit();
      push_frame(0, 1, 1);
      drain();
      clear_events();
    end

    // And rst_n alone at phases of hclk
    for (int p = 0; p < 16; p++) begin
      s.p0 = $urandom;
      write_changes(s);
      commit();
      @(posedge hclk);
      #(p * hclk_period_ns / 16.0 + 0.001);
      core_reset(20.0);
      wait_core_ready();
      wait_cycles(60);
      check_register(EVENTS);
      check_register(COMMIT);
      expect_event(CORE_RESET, 1);
      clear_events();
      s.p0 = $urandom;
      write_changes(s);
      commit();
      frames_before = sb.sp_frames.size();
      push_frame(0, 1, 1);
      expect_taken(frames_before);
      drain();
      clear_events();
    end
  endtask

  //--------------------------------------------------------------------------

  task automatic run_reset_both();
    set_t s;
    logic [11:0] taps[8];
    start(20.0);
    check_all_registers();
    wait_core_ready();
    check_all_registers(1);
    for (int t = 0; t < 8; t++)
      taps[t] = t == 3 ? 12'h7ff : 12'($urandom_range(200));
    write_phase(0, taps);
    complete_posted();
    for (int trial = 0; trial < 5; trial++) begin
      s = base_set(8, 6);
      write_set(s);
      commit();
      set_stream_rates(10, 90);
      push_frames(8, 6, 3, 1);
      wait_cycles($urandom_range(150, 20));
      #($urandom_range(2500) / 1000.0);
      both_resets(20.0);
      sb.events_model[CORE_RESET].raise(sb.fabric_release, sb.fabric_release + 30.0, 0);
      check_all_registers();
      wait_core_ready();
      check_all_registers(1);
      write_set(s);
      commit();
      push_frames(8, 6, 1, 1);
      drain();
      read_coefficients(0, 0);
      clear_events();
    end
  endtask

  //--------------------------------------------------------------------------

  task automatic run(input string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "errors": run_errors();
      "coefficients": run_coefficients();
      "reconfigure": run_reconfigure();
      "short_frames": run_short_frames();
      "long_frames": run_long_frames();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_sweep": run_reset_sweep();
      "reset_both": run_reset_both();
      default: bench_fail({"unknown run ", name});
    endcase
    final_checks();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sb.verbose = $test$plusargs("verbose");
    sb.period_ns = period_ns;
    sb.hclk_period_ns = hclk_period_ns;
    run(test);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    bench_fail($sformatf("watchdog after %0.0f ns", limit_ns));
  end

endmodule
