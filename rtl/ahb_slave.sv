// AHB-Lite slave front end
//
// The response (hreadyout, hresp, hrdata) is registered and loaded at the edge
// that ends the address phase, so a register access completes without a wait
// state. A transfer that cannot complete at once (the rest of the fabric side
// still in reset, a write held back by a pending commit, or a coefficient
// access) waits in the data phase and is decided again every cycle.
module ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready,
  input  logic        core_in_reset,

  // Bus
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Register file
  output logic [9:0]  index,
  input  logic        index_mapped,
  input  logic        index_shadow,
  input  logic        index_commit,
  input  logic        index_coef,
  input  logic [31:0] read_data,
  input  logic        commit_busy,
  output logic        write_enable,
  output logic [9:0]  write_index,

  // Coefficient access
  output logic        coef_start,
  output logic        coef_write,
  output logic [6:0]  coef_phase,
  output logic [1:0]  coef_pair,
  input  logic        coef_answer,
  input  logic        coef_refused,
  input  logic [23:0] coef_taps,
  output logic        coef_error
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // State is kept in the response registers: ready_q is hreadyout and
  // error_q is hresp. With both low the data phase waits, and access_q marks
  // a coefficient access sent to the core.
  logic        ready_q;
  logic        error_q;
  logic        access_q;
  logic [31:0] rdata_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic        write_enable_q;

  logic        accept;
  logic        fresh;
  logic        evaluate;
  logic        write;
  logic        bad;
  logic        core_access;
  logic        refused;
  logic        held;

  logic        ready_next;
  logic        error_next;
  logic        access_next;
  logic        complete;
  logic        answered;

  assign accept = ready_q && hsel && hready && ((htrans == NONSEQ) || (htrans == SEQ));
  assign fresh = ready_q;
  assign evaluate = accept || (!ready_q && !error_q && !access_q);

  assign index = fresh ? haddr[11:2] : address_q;
  assign write = fresh ? hwrite : write_q;

  // Classify the transfer
  assign bad = fresh && ((hsize != 3'b010) || (haddr[1:0] != 2'b00) || !index_mapped);
  assign core_access = index_coef && (!write || (index[1:0] == 2'd3));
  assign refused = core_in_reset && (core_access || (write && index_commit));
  assign held = commit_busy && (core_access || (write && (index_shadow || index_commit)));

  // Next response
  always_comb begin
    ready_next = 1'b1;
    error_next = 1'b0;
    access_next = 1'b0;
    complete = 1'b0;
    coef_start = 1'b0;
    coef_error = 1'b0;
    answered = 1'b0;
    if (evaluate) begin
      if (bad) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (!ready) begin
        ready_next = 1'b0;
      end else if (refused) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (held) begin
        ready_next = 1'b0;
      end else if (core_access) begin
        // The fourth tap pair is on hwdata only from the data phase on
        ready_next = 1'b0;
        access_next = !fresh;
        coef_start = !fresh;
      end else begin
        complete = 1'b1;
      end
    end else if (access_q) begin
      if (coef_answer) begin
        answered = !coef_refused;
        coef_error = coef_refused;
        ready_next = !coef_refused;
        error_next = coef_refused;
      end else if (core_in_reset) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else begin
        ready_next = 1'b0;
        access_next = 1'b1;
      end
    end else if (!ready_q) begin
      // First cycle of an ERROR response
      error_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      access_q <= 1'b0;
      write_enable_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= ready_next;
      error_q <= error_next;
      access_q <= access_next;
      write_enable_q <= complete && write;
      // Read data is loaded for every transfer, not only for reads that
      // complete, to keep the decision off the path into hrdata.
      if (answered) begin
        rdata_q <= {{4{coef_taps[23]}}, coef_taps[23:12], {4{coef_taps[11]}}, coef_taps[11:0]};
      end else if (evaluate) begin
        rdata_q <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
    end
  end

  assign hreadyout = ready_q;
  assign hresp = error_q;
  assign hrdata = rdata_q;

  assign write_enable = write_enable_q;
  assign write_index = address_q;

  assign coef_write = write_q;
  assign coef_phase = address_q[8:2];
  assign coef_pair = address_q[1:0];

endmodule
