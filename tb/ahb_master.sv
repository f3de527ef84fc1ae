// AHB-Lite master with pipelined transfers, a second slave and response checks
`timescale 1ns/1ps
module ahb_master
  import windermere_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        reset_request,
  input  logic        judge,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  ahb_request_t  requests[$];
  ahb_response_t responses[int];
  int            next_id = 0;

  // Chance in percent of an idle cycle before a transfer, and of a wait state
  // from the other slave
  int idle_percent = 0;
  int other_wait_percent = 0;

  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_valid = 0;
  bit           data_valid = 0;
  int           waits = 0;
  realtime      address_time;
  realtime      data_address_time;
  bit           error_first = 0;
  logic         other_ready = 1;

  logic         sampled_ready;
  logic         sampled_readyout;
  logic         sampled_resp;
  logic [31:0]  sampled_rdata;

  // The fabric reset asserts at once and is released on the first hclk edge
  // at or after release_after
  realtime release_after = 0.0;

  assign hready = (data_valid && data_phase.select) ? hreadyout : other_ready;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic int issue(input bit select, input logic [1:0] trans, input bit write,
                               input logic [11:0] addr, input logic [2:0] size,
                               input logic [31:0] wdata);
    ahb_request_t r;
    r.id = next_id;
    r.select = select;
    r.trans = trans;
    r.write = write;
    r.addr = addr;
    r.size = size;
    r.wdata = wdata;
    next_id++;
    requests.push_back(r);
    return r.id;
  endfunction

  task automatic wait_done(input int id, output ahb_response_t response);
    while (!responses.exists(id))
      @(posedge hclk);
    response = responses[id];
    responses.delete(id);
  endtask

  function automatic bit busy();
    return requests.size() != 0 || address_valid || data_valid;
  endfunction

  function automatic void finish(input ahb_request_t r, input ahb_result_t result,
                                 input logic [31:0] rdata, input int wait_count,
                                 input realtime started);
    ahb_response_t response;
    if (r.id < 0)
      return;
    response.id = r.id;
    response.result = result;
    response.rdata = rdata;
    response.waits = wait_count;
    response.addr_time = started;
    response.done_time = $realtime;
    responses[r.id] = response;
  endfunction

  // Sample before the edge
  always @(negedge hclk) begin
    sampled_ready = hready;
    sampled_readyout = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
  end

  // Response rules, checked once the fabric is out of reset
  always @(negedge hclk) begin
    if (judge && hresetn && !reset_request && data_valid && data_phase.select) begin
      if (data_phase.trans != NONSEQ) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          bench_fail($sformatf("AHB IDLE or BUSY transfer at 0x%03x answered with hreadyout %b hresp %b",
                               data_phase.addr, hreadyout, hresp));
      end else if (error_first) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          bench_fail($sformatf("AHB ERROR response at 0x%03x not completed in its second cycle (hreadyout %b hresp %b)",
                               data_phase.addr, hreadyout, hresp));
      end else begin
        if (hreadyout === 1'b1 && hresp === 1'b1)
          bench_fail($sformatf("AHB ERROR response at 0x%03x without its first cycle", data_phase.addr));
        if ($isunknown(hreadyout) || $isunknown(hresp))
          bench_fail($sformatf("AHB response unknown at 0x%03x", data_phase.addr));
        if (waits > 4000)
          bench_fail($sformatf("AHB transfer at 0x%03x held in wait states", data_phase.addr));
      end
    end
  end

  // Transfers
  always @(posedge hclk or posedge reset_request) begin
    if (reset_request || !hresetn && $realtime + 0.0005 < release_after) begin
      hresetn <= 1'b0;
      if (data_valid)
        finish(data_phase, RESULT_RESET, '0, waits, data_address_time);
      if (address_valid)
        finish(address_phase, RESULT_RESET, '0, 0, $realtime);
      address_valid = 0;
      data_valid = 0;
      error_first = 0;
      waits = 0;
      other_ready = 1;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin
      hresetn <= 1'b1;
      if (sampled_ready === 1'b1 || !hresetn) begin
        if (data_valid) begin
          if (data_phase.select)
            finish(data_phase, sampled_resp === 1'b1 ? RESULT_ERROR : RESULT_OKAY,
                   sampled_rdata, waits, data_address_time);
          else
            finish(data_phase, RESULT_OKAY, '0, waits, data_address_time);
        end
        data_phase = address_phase;
        data_valid = address_valid;
        data_address_time = $realtime;
        waits = 0;
        error_first = 0;
        if (address_valid)
          hwdata <= address_phase.wdata;

        address_valid = 0;
        if (requests.size() != 0 && $urandom_range(99) >= idle_percent) begin
          address_phase = requests.pop_front();
          address_valid = 1;
          hsel <= address_phase.select;
          haddr <= address_phase.addr;
          htrans <= address_phase.trans;
          hwrite <= address_phase.write;
          hsize <= address_phase.size;
        end else begin
          hsel <= 1'b0;
          htrans <= IDLE;
        end
      end else begin
        waits++;
        if (data_valid && data_phase.select && sampled_resp === 1'b1)
          error_first = 1;
      end

      // Other slave
      if (data_valid && !data_phase.select && data_phase.trans == NONSEQ
          && $urandom_range(99) < other_wait_percent)
        other_ready = 0;
      else
        other_ready = 1;
    end
  end

endmodule
