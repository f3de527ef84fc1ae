// Host interface: AHB-Lite slave, register file and the crossings to the core
//
// The fabric side (hclk) holds the registers. A commit and a coefficient
// access each cross to the core through a toggle handshake with held data,
// and events come back through toggle handshakes of their own. Each side
// watches the other's reset, and while either side is in reset both hold
// their toggles and edge detectors at 0, so neither reset alone can make a
// false request, acknowledge or event.
module host_interface
  import windermere_pkg::*;
(
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,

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

  // Committed set
  output config_set_t core_set,
  output logic        core_set_commit,

  // Coefficient access
  output logic        coef_request,
  output logic        coef_write,
  output logic [6:0]  coef_phase,
  output logic [1:0]  coef_pair,
  output logic [95:0] coef_taps,
  input  logic        coef_done,
  input  logic        coef_refused,
  input  logic [23:0] coef_read_taps,

  // Events and status
  input  logic        sp_frame_done,
  input  logic        sp_framing_error,
  input  logic        sp_busy,
  input  logic        ks_frame_done,
  input  logic        ks_framing_error,
  input  logic        ks_range_error,
  input  logic        ks_busy
);

  logic        bus_reset;
  logic        fabric_reset_q;
  logic [1:0]  settle_q;
  logic        fabric_ready;
  logic        core_in_reset;
  logic        fabric_in_reset;
  logic        fabric_hold;
  logic        core_hold;

  logic [9:0]  index;
  logic        index_mapped;
  logic        index_shadow;
  logic        index_commit;
  logic        index_coef;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_index;
  logic        commit_busy;
  logic        commit_start;
  logic        commit_pending;
  config_set_t shadow_set;
  logic [71:0] staged_taps;

  logic        access_start;
  logic        access_write;
  logic [6:0]  access_phase;
  logic [1:0]  access_pair;
  logic        access_busy;
  logic        access_answer;
  logic        access_refused;
  logic [23:0] access_taps;
  logic        access_error;

  logic [4:0]  core_event;
  logic [1:0]  core_level;
  logic [4:0]  fabric_event;
  logic [1:0]  fabric_level;

  // Fabric reset
  // The bus front end takes hresetn directly. The rest of the fabric side
  // uses a registered copy, and the front end holds a transfer in wait states
  // until that copy and the view of the core's reset have settled.
  assign bus_reset = !hresetn;

  always_ff @(posedge hclk) begin
    fabric_reset_q <= bus_reset;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset_q) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign fabric_ready = settle_q[1];

  // Partner resets
  partner_reset u_core_watch (
    .clk(hclk),
    .reset(fabric_reset_q),
    .partner_reset_n(rst_n),
    .test_mode(test_mode),
    .partner_in_reset(core_in_reset)
  );

  partner_reset u_fabric_watch (
    .clk(clk),
    .reset(core_reset),
    .partner_reset_n(hresetn),
    .test_mode(test_mode),
    .partner_in_reset(fabric_in_reset)
  );

  assign fabric_hold = fabric_reset_q || core_in_reset;
  assign core_hold = core_reset || fabric_in_reset;

  // Bus front end
  ahb_slave u_slave (
    .clk(hclk),
    .reset(bus_reset),
    .ready(fabric_ready),
    .core_in_reset(core_in_reset),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .index(index),
    .index_mapped(index_mapped),
    .index_shadow(index_shadow),
    .index_commit(index_commit),
    .index_coef(index_coef),
    .read_data(read_data),
    .commit_busy(commit_busy),
    .write_enable(write_enable),
    .write_index(write_index),
    .coef_start(access_start),
    .coef_write(access_write),
    .coef_phase(access_phase),
    .coef_pair(access_pair),
    .coef_answer(access_answer),
    .coef_refused(access_refused),
    .coef_taps(access_taps),
    .coef_error(access_error)
  );

  // Registers
  register_file u_registers (
    .clk(hclk),
    .reset(fabric_reset_q),
    .index(index),
    .index_mapped(index_mapped),
    .index_shadow(index_shadow),
    .index_commit(index_commit),
    .index_coef(index_coef),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_data(ahb_hwdata),
    .commit_pending(commit_pending),
    .coef_pending(access_busy),
    .sp_busy(fabric_level[0]),
    .ks_busy(fabric_level[1]),
    .core_in_reset(core_in_reset),
    .commit_busy(commit_busy),
    .commit_start(commit_start),
    .core_event(fabric_event),
    .coef_access_error(access_error),
    .irq(irq),
    .shadow_set(shadow_set),
    .staged_taps(staged_taps)
  );

  // Commit
  config_crossing u_config (
    .hclk(hclk),
    .fabric_hold(fabric_hold),
    .start(commit_start),
    .shadow_set(shadow_set),
    .pending(commit_pending),
    .clk(clk),
    .core_reset(core_reset),
    .core_hold(core_hold),
    .core_set(core_set),
    .core_set_commit(core_set_commit)
  );

  // Coefficient access
  coef_crossing u_coef (
    .hclk(hclk),
    .fabric_hold(fabric_hold),
    .start(access_start),
    .write(access_write),
    .phase(access_phase),
    .pair(access_pair),
    .last_taps({ahb_hwdata[27:16], ahb_hwdata[11:0]}),
    .staged_taps(staged_taps),
    .busy(access_busy),
    .answer(access_answer),
    .answer_refused(access_refused),
    .answer_taps(access_taps),
    .clk(clk),
    .core_hold(core_hold),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_phase(coef_phase),
    .coef_pair(coef_pair),
    .coef_taps(coef_taps),
    .coef_done(coef_done),
    .coef_refused(coef_refused),
    .coef_read_taps(coef_read_taps)
  );

  // Events and busy levels, in EVENTS bit order
  assign core_event = {ks_range_error, ks_framing_error, sp_framing_error, ks_frame_done, sp_frame_done};
  assign core_level = {ks_busy, sp_busy};

  event_crossing #(
    .EVENTS(5),
    .LEVELS(2)
  ) u_events (
    .clk(clk),
    .core_hold(core_hold),
    .core_event(core_event),
    .core_level(core_level),
    .hclk(hclk),
    .fabric_hold(fabric_hold),
    .fabric_event(fabric_event),
    .fabric_level(fabric_level)
  );

endmodule
