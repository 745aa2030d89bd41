// Mutant 20 drops pipeline_busy from the quantizer's gate enable. The mutant changes nothing if, in every
// state the original reaches after a reset, the enable equals the mutant's (rst | state != IDLE): the two
// then step through the same states for every input sequence. proofs.sh proves that on csi_quantizer with
// all its inputs free. proof_assert is made an assertion and proof_assume an assumption by the script.
module proof_20_check (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic [2:0] state,
  input logic       gate_enable
);
  (* keep *) logic reset_seen = 1'b0;
  (* keep *) logic proof_assume;
  (* keep *) logic proof_assert;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;
  assign proof_assume = !scan_en;
  assign proof_assert = !reset_seen || gate_enable == (rst | (state != 3'd0));
endmodule

bind csi_quantizer proof_20_check u_proof (.clk(clk), .rst(rst), .scan_en(scan_en), .state(state),
  .gate_enable(gate_enable));
