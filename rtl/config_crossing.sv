// Committed set from the fabric to the core
//
// A commit copies the shadow set into a holding register and flips the request
// toggle. When the core sees the synchronized toggle change, it returns the
// toggle as its acknowledge and loads its committed set from the holding
// register. The holding register changes only at the next commit, which
// waits for that acknowledge, so the core always takes a whole set.
module config_crossing
  import windermere_pkg::*;
(
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_hold,
  input  logic        start,
  input  config_set_t shadow_set,
  output logic        pending,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_hold,
  output config_set_t core_set,
  output logic        core_set_commit
);

  config_set_t holding_q;
  logic        request_q;
  logic        acknowledge;
  logic        request;
  logic        taken_q;
  logic        arrived;
  logic        load_q;
  logic        clear_q;
  config_set_t core_set_q;
  logic        commit_q;

  // Fabric side
  always_ff @(posedge hclk) begin
    if (start) begin
      holding_q <= shadow_set;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_hold) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= !request_q;
    end
  end

  assign pending = (request_q ^ acknowledge) && !fabric_hold;

  // Core side
  // The set is loaded one cycle after the request is seen, so that the load
  // enable and the reset select of the wide set register come straight from
  // flops that the layout can copy.
  assign arrived = (request ^ taken_q) && !core_hold;

  always_ff @(posedge clk) begin
    if (core_hold) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    load_q <= arrived || core_reset;
    clear_q <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      core_set_q <= clear_q ? CONFIG_RESET : holding_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= load_q && !clear_q;
    end
  end

  assign core_set = core_set_q;
  assign core_set_commit = commit_q;

  // Synchronizers
  synchronizer #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .clear(core_hold),
    .data_in(request_q),
    .data_out(request)
  );

  synchronizer #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk(hclk),
    .clear(fabric_hold),
    .data_in(taken_q),
    .data_out(acknowledge)
  );

endmodule
