// csi_clock_gate as the ICG cell behaves, for the proofs in place of the cell's model: the enable passes
// a latch that is open while clk is low, and the gated clock is clk while the latch holds 1
module csi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  logic open_latch;
  always_latch if (!clk) open_latch = enable | scan_en;
  assign gated_clk = clk & open_latch;
endmodule
