// csi_sram_256x128 without its array, for the proofs in place of the macro: no proof reads the raw buffer's
// data, and its rows would only slow the engines
module csi_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
  assign rdata = '0;
endmodule
