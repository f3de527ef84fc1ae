// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST_CHAIN = 4096;
  localparam int RUNS = 32;
  localparam int PATTERN = 2048;
  localparam int SHIFTS = LONGEST_CHAIN + PATTERN;
  localparam real PERIOD_NS = 10.0;

  // Shift mode
  // The resets stay released. In test_mode the synchronized resets follow the ports, so
  // no register is held in reset while the chains shift.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  wire ahb_hreadyout, ahb_hresp, irq;
  wire [31:0] ahb_hrdata;
  wire spec_in_tready, spec_out_tvalid, spec_out_tlast, spec_out_tuser;
  wire ks_in_tready, ks_out_tvalid, ks_out_tlast, ks_out_tuser;
  wire [63:0] spec_out_tdata, ks_out_tdata;

  windermere dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spec_in_tdata(64'd0),
    .spec_in_tvalid(1'b0),
    .spec_in_tready(spec_in_tready),
    .spec_in_tlast(1'b0),
    .spec_in_tuser(1'b0),
    .spec_out_tdata(spec_out_tdata),
    .spec_out_tvalid(spec_out_tvalid),
    .spec_out_tready(1'b0),
    .spec_out_tlast(spec_out_tlast),
    .spec_out_tuser(spec_out_tuser),
    .ks_in_tdata(64'd0),
    .ks_in_tvalid(1'b0),
    .ks_in_tready(ks_in_tready),
    .ks_in_tlast(1'b0),
    .ks_in_tuser(1'b0),
    .ks_out_tdata(ks_out_tdata),
    .ks_out_tvalid(ks_out_tvalid),
    .ks_out_tready(1'b0),
    .ks_out_tlast(ks_out_tlast),
    .ks_out_tuser(ks_out_tuser),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  // Chain table and netlist trace
  string clock_of [CHAINS];
  int length_of [CHAINS];
  int polarity_of [CHAINS];
  int inverters_of [CHAINS];

  function automatic bit read_chain_table(string path);
    int file, chain, position, count;
    string line, clock, register;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot read the chain table %s", path);
      return 0;
    end
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") begin
      $display("scan: %s has no header line", path);
      return 0;
    end
    foreach (length_of[index]) length_of[index] = 0;
    while ($fgets(line, file)) begin
      if (line == "\n") continue;
      count = $sscanf(line, "%d %d %s %s", chain, position, clock, register);
      if (count != 4 || chain < 0 || chain >= CHAINS || position != length_of[chain]) begin
        $display("scan: unexpected line in %s: %s", path, line);
        return 0;
      end
      if (position == 0) clock_of[chain] = clock;
      else if (clock != clock_of[chain]) begin
        $display("scan: chain %0d mixes clocks %s and %s", chain, clock_of[chain], clock);
        return 0;
      end
      length_of[chain]++;
    end
    $fclose(file);
    foreach (length_of[index]) begin
      if (length_of[index] == 0 || length_of[index] > LONGEST_CHAIN) begin
        $display("scan: chain %0d has %0d flops in %s", index, length_of[index], path);
        return 0;
      end
    end
    return 1;
  endfunction

  // Each line of the trace gives chain, flops, inverters, buffers and polarity.
  function automatic bit read_trace(string path);
    int file, chain, flops, inverters, buffers, polarity, seen;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot read the chain trace %s", path);
      return 0;
    end
    seen = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d %d %d", chain, flops, inverters, buffers, polarity) != 5
          || chain < 0 || chain >= CHAINS || polarity < 0 || polarity > 1) begin
        $display("scan: unexpected line in %s: %s", path, line);
        return 0;
      end
      polarity_of[chain] = polarity;
      inverters_of[chain] = inverters;
      seen |= 1 << chain;
    end
    $fclose(file);
    if (seen != (1 << CHAINS) - 1) begin
      $display("scan: %s lacks chains (found %b)", path, seen[CHAINS-1:0]);
      return 0;
    end
    return 1;
  endfunction

  // Pattern
  // A run of zeros and a run of ones, then PRBS-23 from a seed of each chain's own, so that
  // two chains shorted together or swapped give errors.
  bit stream [CHAINS][SHIFTS];

  function automatic void make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [22:0] state;
      state = 23'h5a5a5 ^ (23'(chain + 1) * 23'h1f3d);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < RUNS) stream[chain][shift] = 1'b0;
        else if (shift < 2 * RUNS) stream[chain][shift] = 1'b1;
        else begin
          stream[chain][shift] = state[22];
          state = {state[21:0], state[22] ^ state[17]};
        end
      end
    end
  endfunction

  // Shift
  // scan_in changes and scan_out is sampled on the falling edge, half a period from
  // either clock's rising edge. The length is the number of rising edges before
  // scan_out first leaves X, since every flop starts unknown.
  int measured [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  string chain_table, trace_file;

  initial begin
    bit ok;
    int shifts;

    // The macros see unknown enables and addresses for the whole run, because the shifted
    // data reaches their inputs, so their input assertions are off.
    $assertoff(0, dut);

    ok = $value$plusargs("chains=%s", chain_table) && $value$plusargs("trace=%s", trace_file);
    if (!ok) $display("scan: +chains=FILE and +trace=FILE are needed");
    ok = ok && read_chain_table(chain_table);
    ok = ok && read_trace(trace_file);
    if (!ok) begin
      $error("scan: missing or unreadable input");
      $display("SCAN FAIL");
      $finish;
    end
    make_streams();

    shifts = 0;
    foreach (length_of[chain]) shifts = (length_of[chain] + PATTERN > shifts) ? length_of[chain] + PATTERN : shifts;
    foreach (measured[chain]) begin
      measured[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if (measured[chain] < 0 && !$isunknown(out)) measured[chain] = shift;
        if (shift >= length_of[chain] && shift - length_of[chain] < PATTERN) begin
          checked[chain]++;
          if (out !== (stream[chain][shift - length_of[chain]] ^ polarity_of[chain][0])) begin
            if (first_error[chain] < 0) first_error[chain] = shift - length_of[chain];
            errors[chain]++;
          end
        end
        if (shift < SHIFTS) scan_in[chain] = stream[chain][shift];
      end
    end

    // Report
    ok = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = measured[chain] == length_of[chain] && errors[chain] == 0 && checked[chain] == PATTERN;
      $display("chain %0d %4s  length %4d (table %4d)  polarity %s (%0d inverters)  errors %0d of %0d%s  %s",
               chain, clock_of[chain], measured[chain], length_of[chain],
               polarity_of[chain] ? "inverted" : "direct  ", inverters_of[chain],
               errors[chain], checked[chain],
               first_error[chain] >= 0 ? $sformatf(" from bit %0d", first_error[chain]) : "",
               good ? "ok" : "FAIL");
      ok &= good;
    end
    if (!ok) $error("scan: at least one chain failed");
    $display("%s", ok ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

  // Time-out
  initial begin
    #(PERIOD_NS * (SHIFTS + 100));
    $error("scan: time-out");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
