// Mutant 3, the bad input of proofs.sh: the port bitmap with the mutated compare (candidate 0 of point 0
// against 13 ^ 2 for port 13) must agree with the original wherever the report takes it (at start). It
// does not, so the proof must fail with a counterexample.
module proof_03_check #(
  parameter int CANDIDATES = 12
) (
  input logic                            clk,
  input logic                            rst,
  input logic                            scan_en,
  input logic                            start,
  input logic [3:0][CANDIDATES-1:0]      start_ports,
  input logic [3:0][CANDIDATES-1:0][4:0] start_port_numbers,
  input logic [3:0][31:0]                start_port_bitmap
);
  (* keep *) logic reset_seen = 1'b0;
  (* keep *) logic proof_assume;
  (* keep *) logic proof_assert;
  logic [3:0][31:0] mutated;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 32; p++) begin
        mutated[q][p] = 1'b0;
        for (int j = 0; j < CANDIDATES; j++) begin
          if (start_ports[q][j] && start_port_numbers[q][j] == ((q == 0 && j == 0 && p == 13) ? 5'(p) ^ 5'd2 : 5'(p)))
            mutated[q][p] = 1'b1;
        end
      end
    end
  end
  assign proof_assume = !scan_en;
  assign proof_assert = !reset_seen || !start || mutated == start_port_bitmap;
endmodule

bind csi_report proof_03_check #(.CANDIDATES(CANDIDATES)) u_proof (.clk(clk), .rst(rst), .scan_en(scan_en),
  .start(start), .start_ports(start_ports), .start_port_numbers(start_port_numbers),
  .start_port_bitmap(start_port_bitmap));
