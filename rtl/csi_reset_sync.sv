module csi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_sync
);

  logic stage1;
  logic stage2;

  // assertion is synchronized too, so that no flop needs an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = scan_mode ? ~rst_n : stage2;

  // the last stage alone, for logic that must see the reset at the first edge at which it is active
  assign rst_sync = stage2;

endmodule
