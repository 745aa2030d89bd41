package csi_pkg;

  localparam int POINTS = 4;
  localparam int ANTENNAS = 4;
  localparam int PORTS = 32;
  localparam int SUBBANDS = 16;
  localparam int BASES = 8;
  localparam int LAYERS = 2;
  localparam int GAIN_WIDTH = 20;
  localparam int ENERGY_WIDTH = 16;
  localparam int SCORE_WIDTH = 32;

  typedef struct packed {
    logic [3:0]       point_enable;
    logic             rank2;
    logic [3:0]       port_limit;
    logic [2:0]       basis_limit;
    logic [3:0]       basis_offset;
    logic [3:0]       scale_shift;
    logic [19:0]      penalty;
    logic [7:0][15:0] weight;
  } settings_t;

  // weight index is 4 * layer + antenna, each {Q[7:0], I[7:0]}
  localparam settings_t SETTINGS_DEFAULT = '{
    point_enable: 4'b1111,
    rank2: 1'b0,
    port_limit: 4'd8,
    basis_limit: 3'd4,
    basis_offset: 4'd0,
    scale_shift: 4'd0,
    penalty: 20'd0,
    weight: {16'h0000, 16'h0000, 16'h0040, 16'h0000,
             16'h0000, 16'h0000, 16'h0000, 16'h0040}
  };

endpackage
