module csi_projection_lane_half_check #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       start_in,
  input logic       start_half,
  input logic       fetch_half,
  input logic       fetching,
  input logic [8:0] step
);

  int violations = 0;
  int captures = 0;

  // write_half is taken from fetch_half at step 63, so start_half must hold the started half until then
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && fetching && step == 9'd63) captures++;
  end

  half_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetching && step <= 9'd63 && !start_in |-> start_half == fetch_half)
    else begin
      violations++;
      $display("MUTANT CHECK FAIL %m at %0t: start_half changed at step %0d of lane %0d", $realtime, step, LANE);
    end

  final begin
    if (violations != 0)
      $display("MUTANT TEST FAIL lane %0d half check: %0d violation(s)", LANE, violations);
    else if (captures == 0)
      $display("MUTANT TEST FAIL lane %0d half check: no point reached step 63, so the run checked nothing", LANE);
    else
      $display("MUTANT TEST PASS lane %0d half check: %0d points", LANE, captures);
  end

endmodule

bind csi_projection_lane csi_projection_lane_half_check #(.LANE(LANE)) u_half_check (
  .clk(clk),
  .rst(rst),
  .start_in(start_in),
  .start_half(start_half),
  .fetch_half(fetch_half),
  .fetching(fetching),
  .step(step)
);
