// Shared types of Windermere-RVP
package windermere_pkg;

  // Configuration set, as committed by the host
  typedef struct packed {
    logic        sp_enable;
    logic        ks_enable;
    logic [7:0]  chirp_pairs_m1;
    logic [6:0]  frame_chirps_m1;
    logic [31:0] p0;
    logic [31:0] s0;
    logic [31:0] s1;
    logic [31:0] q;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
  } config_set_t;

  // Part of a set that the keystone pass keeps per frame
  typedef struct packed {
    logic [7:0]  chirp_pairs_m1;
    logic [6:0]  frame_chirps_m1;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
  } ks_set_t;

  // Register reset values
  localparam logic [7:0]  CHIRP_PAIRS_M1_RESET = 8'hff;
  localparam logic [6:0]  FRAME_CHIRPS_M1_RESET = 7'h7f;
  localparam logic [31:0] KS_C0_RESET = 32'h0100_0000;

  localparam config_set_t CONFIG_RESET = '{
    sp_enable: 1'b0,
    ks_enable: 1'b0,
    chirp_pairs_m1: CHIRP_PAIRS_M1_RESET,
    frame_chirps_m1: FRAME_CHIRPS_M1_RESET,
    p0: 32'h0,
    s0: 32'h0,
    s1: 32'h0,
    q: 32'h0,
    c0: KS_C0_RESET,
    c1: 32'h0,
    c2: 32'h0
  };

endpackage
