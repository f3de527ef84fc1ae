// AXI4-Stream sink with random or held-low ready, and the rule that an
// offered beat stays unchanged until it moves
`timescale 1ns/1ps
module stream_sink
  import windermere_tb_pkg::*;
#(
  parameter string NAME = "stream"
) (
  input  logic        clk,
  input  logic        judge,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser
);

  int    ready_percent = 100;
  int    low_cycles = 0;

  // In bursts, ready holds each level for 1 to burst_length cycles
  int    burst_length = 0;
  int    burst_left = 0;
  bit    offered = 0;
  beat_t offered_beat;

  initial
    tready = 1'b0;

  // Hold ready low for a number of cycles
  function automatic void stall(input int cycles);
    low_cycles = cycles;
  endfunction

  function automatic bit stalled();
    return low_cycles != 0;
  endfunction

  always @(negedge clk) begin
    if (judge && offered) begin
      if (tvalid !== 1'b1)
        bench_fail($sformatf("%s withdrew tvalid before the beat moved", NAME));
      if ({tdata, tlast, tuser} !== offered_beat)
        bench_fail($sformatf("%s changed an offered beat from %h/%b/%b to %h/%b/%b", NAME,
                             offered_beat.data, offered_beat.last, offered_beat.user,
                             tdata, tlast, tuser));
    end
    offered = judge && tvalid === 1'b1 && tready !== 1'b1;
    offered_beat = {tdata, tlast, tuser};
  end

  always @(posedge clk) begin
    if (low_cycles > 0) begin
      tready <= 1'b0;
      low_cycles--;
    end else if (burst_length > 0) begin
      if (burst_left == 0) begin
        tready <= !tready;
        burst_left = $urandom_range(burst_length, 1);
      end
      burst_left--;
    end else
      tready <= $urandom_range(99) < ready_percent;
  end

endmodule
