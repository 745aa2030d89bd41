module csi_quantizer_idle_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic       pipeline_busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd5;

  int violations = 0;
  int idle_cycles = 0;
  int drain_exits = 0;
  logic [2:0] state_before;

  always_ff @(posedge clk) begin
    state_before <= state;
    if (rst === 1'b0) begin
      if (state == IDLE) idle_cycles++;
      if (state_before == DRAIN && state == IDLE) drain_exits++;
    end
  end

  // pipeline_busy adds nothing to the gate enable as long as an idle quantizer has an empty pipeline
  idle_means_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == IDLE |-> !pipeline_busy)
    else begin
      violations++;
      $display("MUTANT CHECK FAIL %m at %0t: pipeline busy while the quantizer is idle", $realtime);
    end

  final begin
    if (violations != 0)
      $display("MUTANT TEST FAIL quantizer idle check: %0d violation(s)", violations);
    else if (drain_exits == 0)
      $display("MUTANT TEST FAIL quantizer idle check: no report left DRAIN, so the run checked nothing");
    else
      $display("MUTANT TEST PASS quantizer idle check: %0d idle cycles, %0d drains", idle_cycles, drain_exits);
  end

endmodule

bind csi_quantizer csi_quantizer_idle_check u_idle_check (
  .clk(clk),
  .rst(rst),
  .state(state),
  .pipeline_busy(pipeline_busy)
);
