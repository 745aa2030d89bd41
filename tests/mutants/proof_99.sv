// Mutant 99 loads fetch_half of the last projection lane at every edge of the lane's clock, not only at
// start_in. The last lane's chain_half drives nothing, so fetch_half is read only where write_half takes it
// at step 63 of a point. proofs.sh proves on csi_projection, with all its inputs free, that the register as
// the mutant loads it holds the original's fetch_half at each such step.
//
// The proof also asserts how the lanes follow one another: lane j runs eight steps behind lane j - 1, lane 0
// two counts behind lead_count, and every lane sees its own half on start_half until step 503 (lane 0
// until 509). These make the property inductive, and each is proved with it.
module proof_99_check #(
  parameter int LANES = 8
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic                  lane_clk,
  input logic                  launch,
  input logic                  lead_busy,
  input logic [8:0]            lead_count,
  input logic [LANES-1:0]      fetching,
  input logic [LANES-1:0]      start_halves,
  input logic [LANES-1:0]      fetch_halves,
  input logic [LANES-1:0][8:0] steps
);
  localparam int LAST = LANES - 1;

  (* keep *) logic reset_seen = 1'b0;
  (* keep *) logic mutated_half;
  (* keep *) logic proof_assume;
  (* keep *) logic proof_assert;
  logic lead_held;
  logic [LANES-1:0] lane_held;
  logic read_held;

  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;
  always_ff @(posedge lane_clk) mutated_half <= start_halves[LAST];

  // lane 0 against the lead counter
  assign lead_held = (!launch || (lead_busy && lead_count == 9'd1 && (!fetching[0] || steps[0] == 9'd511))) &&
                     (!lead_busy || launch ||
                      (lead_count >= 9'd2 && fetching[0] && steps[0] == lead_count - 9'd2)) &&
                     (lead_busy || !fetching[0] || steps[0] >= 9'd510);

  // each lane against the one before it
  always_comb begin
    lane_held[0] = !fetching[0] || steps[0] > 9'd509 || start_halves[0] == fetch_halves[0];
    for (int j = 1; j < LANES; j++)
      lane_held[j] = !fetching[j] ||
                     ((steps[j] > 9'd503 || (fetching[j-1] && steps[j-1] == steps[j] + 9'd8 &&
                                             start_halves[j] == fetch_halves[j])) &&
                      (steps[j] <= 9'd503 || !fetching[j-1] || steps[j-1] <= steps[j] - 9'd504));
  end

  // the read of fetch_half that mutant 99 could change
  assign read_held = !(fetching[LAST] && steps[LAST] == 9'd63) || mutated_half == fetch_halves[LAST];

  assign proof_assume = !scan_en;
  assign proof_assert = !reset_seen || (lead_held && (&lane_held) && read_held);
endmodule

// the lists below name the eight lanes of CANDIDATES = 8, the value that proofs.sh elaborates
bind csi_projection proof_99_check #(.LANES(CANDIDATES)) u_proof (.clk(clk), .rst(rst), .scan_en(scan_en),
  .lane_clk(g_lane[LAST].u_lane.gated_clk), .launch(launch), .lead_busy(lead_busy), .lead_count(lead_count),
  .fetching(lane_fetching), .start_halves(lane_start_half),
  .fetch_halves({g_lane[7].u_lane.fetch_half, g_lane[6].u_lane.fetch_half, g_lane[5].u_lane.fetch_half,
                 g_lane[4].u_lane.fetch_half, g_lane[3].u_lane.fetch_half, g_lane[2].u_lane.fetch_half,
                 g_lane[1].u_lane.fetch_half, g_lane[0].u_lane.fetch_half}),
  .steps({g_lane[7].u_lane.step, g_lane[6].u_lane.step, g_lane[5].u_lane.step, g_lane[4].u_lane.step,
          g_lane[3].u_lane.step, g_lane[2].u_lane.step, g_lane[1].u_lane.step, g_lane[0].u_lane.step}));
