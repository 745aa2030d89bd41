module csi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // assertion is synchronized too, so that no flop needs an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = scan_mode ? ~rst_n : stage2;

endmodule
