// AXI4-Stream source with random gaps between beats
`timescale 1ns/1ps
module stream_source
  import windermere_tb_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);

  beat_t beats[$];
  int    gap_percent = 0;

  // In bursts, valid holds each level for 1 to burst_length cycles
  int    burst_length = 0;
  int    burst_left = 0;
  bit    burst_on = 1;
  bit    hold = 0;
  int    sent = 0;
  bit    accepted = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  function automatic void push(input beat_t beat);
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // Drop every beat, the offered one too. Only used while the core is in reset.
  function automatic void flush();
    beats.delete();
    tvalid = 1'b0;
  endfunction

  always @(negedge clk)
    accepted = tvalid === 1'b1 && tready === 1'b1;

  always @(posedge clk) begin
    if (accepted) begin
      void'(beats.pop_front());
      sent++;
    end
    if (burst_length > 0) begin
      if (burst_left == 0) begin
        burst_on = !burst_on;
        burst_left = $urandom_range(burst_length, 1);
      end
      burst_left--;
    end
    if (tvalid && !accepted)
      ;
    else if (beats.size() != 0 && !hold && (burst_length > 0 ? burst_on : $urandom_range(99) >= gap_percent)) begin
      tvalid <= 1'b1;
      tdata <= beats[0].data;
      tlast <= beats[0].last;
      tuser <= beats[0].user;
    end else
      tvalid <= 1'b0;
    accepted = 0;
  end

endmodule
