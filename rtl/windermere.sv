// Windermere-RVP top level
module windermere
  import windermere_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  // Spectral stream in
  input  logic [63:0] spec_in_tdata,
  input  logic        spec_in_tvalid,
  output logic        spec_in_tready,
  input  logic        spec_in_tlast,
  input  logic        spec_in_tuser,

  // Spectral stream out
  output logic [63:0] spec_out_tdata,
  output logic        spec_out_tvalid,
  input  logic        spec_out_tready,
  output logic        spec_out_tlast,
  output logic        spec_out_tuser,

  // Keystone stream in
  input  logic [63:0] ks_in_tdata,
  input  logic        ks_in_tvalid,
  output logic        ks_in_tready,
  input  logic        ks_in_tlast,
  input  logic        ks_in_tuser,

  // Keystone stream out
  output logic [63:0] ks_out_tdata,
  output logic        ks_out_tvalid,
  input  logic        ks_out_tready,
  output logic        ks_out_tlast,
  output logic        ks_out_tuser,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_reset_n;
  logic        core_reset_q;

  config_set_t core_set;
  logic        core_set_commit;

  logic        ks_set_push;
  ks_set_t     ks_set_data;
  logic        ks_set_full;

  logic        coef_request;
  logic        coef_write;
  logic [6:0]  coef_phase;
  logic [1:0]  coef_pair;
  logic [95:0] coef_taps;
  logic        coef_done;
  logic        coef_refused;
  logic [23:0] coef_read_taps;

  logic        sp_frame_done;
  logic        sp_framing_error;
  logic        sp_busy;
  logic        ks_frame_done;
  logic        ks_framing_error;
  logic        ks_range_error;
  logic        ks_busy;

  // A simulator that only warns at elaboration still stops at time 0
  if (LANES < 1 || LANES > 2) begin : g_lanes_check
    $fatal(1, "windermere: LANES is %0d, but only 1 and 2 are built", LANES);

    initial begin
      $fatal(1, "windermere: LANES is %0d, but only 1 and 2 are built", LANES);
    end
  end

  // Core reset
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  // One register stage so that the core's synchronous reset leaves a flop and
  // can be buffered as an ordinary path.
  always_ff @(posedge clk) begin
    core_reset_q <= !core_reset_n;
  end

  // Host interface and crossings
  host_interface u_host (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .core_reset(core_reset_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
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
    .core_set(core_set),
    .core_set_commit(core_set_commit),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_phase(coef_phase),
    .coef_pair(coef_pair),
    .coef_taps(coef_taps),
    .coef_done(coef_done),
    .coef_refused(coef_refused),
    .coef_read_taps(coef_read_taps),
    .sp_frame_done(sp_frame_done),
    .sp_framing_error(sp_framing_error),
    .sp_busy(sp_busy),
    .ks_frame_done(ks_frame_done),
    .ks_framing_error(ks_framing_error),
    .ks_range_error(ks_range_error),
    .ks_busy(ks_busy)
  );

  // Spectral pass
  spectral_pass #(
    .LANES(LANES)
  ) u_spectral (
    .clk(clk),
    .reset(core_reset_q),
    .scan_en(scan_en),
    .core_set(core_set),
    .core_set_commit(core_set_commit),
    .in_tdata(spec_in_tdata),
    .in_tvalid(spec_in_tvalid),
    .in_tready(spec_in_tready),
    .in_tlast(spec_in_tlast),
    .in_tuser(spec_in_tuser),
    .out_tdata(spec_out_tdata),
    .out_tvalid(spec_out_tvalid),
    .out_tready(spec_out_tready),
    .out_tlast(spec_out_tlast),
    .out_tuser(spec_out_tuser),
    .ks_set_push(ks_set_push),
    .ks_set_data(ks_set_data),
    .ks_set_full(ks_set_full),
    .frame_done(sp_frame_done),
    .framing_error(sp_framing_error),
    .busy(sp_busy)
  );

  // Keystone pass
  keystone_pass #(
    .LANES(LANES)
  ) u_keystone (
    .clk(clk),
    .reset(core_reset_q),
    .scan_en(scan_en),
    .core_set(core_set),
    .core_set_commit(core_set_commit),
    .ks_set_push(ks_set_push),
    .ks_set_data(ks_set_data),
    .ks_set_full(ks_set_full),
    .in_tdata(ks_in_tdata),
    .in_tvalid(ks_in_tvalid),
    .in_tready(ks_in_tready),
    .in_tlast(ks_in_tlast),
    .in_tuser(ks_in_tuser),
    .out_tdata(ks_out_tdata),
    .out_tvalid(ks_out_tvalid),
    .out_tready(ks_out_tready),
    .out_tlast(ks_out_tlast),
    .out_tuser(ks_out_tuser),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_phase(coef_phase),
    .coef_pair(coef_pair),
    .coef_taps(coef_taps),
    .coef_done(coef_done),
    .coef_refused(coef_refused),
    .coef_read_taps(coef_read_taps),
    .frame_done(ks_frame_done),
    .framing_error(ks_framing_error),
    .range_error(ks_range_error),
    .busy(ks_busy)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
