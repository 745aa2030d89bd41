module csi_pursuit_point #(
  parameter int CANDIDATES = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [3:0]                 port_limit,
  input  logic [2:0]                 basis_limit,
  input  logic                       copy_write,
  input  logic [4:0]                 copy_index,
  input  logic                       subset_load,
  input  logic                       subset_member,
  input  logic                       stage_p1,
  input  logic                       stage_p2,
  input  logic                       stage_p3,
  input  logic                       stage_p4,
  input  logic                       stage_p5,
  input  logic                       pick_win,
  input  logic [255:0]               store_data,
  output logic                       eligible,
  output logic [20:0]                cand_value,
  output logic [4:0]                 cand_word,
  output logic [19:0]                cand_capture,
  output logic [CANDIDATES-1:0]      selected_ports,
  output logic [7:0]                 selected_bases
);

  import csi_pkg::*;

  localparam int ENTRIES = CANDIDATES + BASES;
  localparam int GROUPS = (ENTRIES + 3) / 4;
  localparam int ROW_BITS = ENERGY_WIDTH * CANDIDATES;

  logic [CANDIDATES-1:0][GAIN_WIDTH-1:0] copy_port_gain;
  logic [BASES-1:0][GAIN_WIDTH-1:0]      copy_basis_gain;
  logic [CANDIDATES-1:0][GAIN_WIDTH-1:0] port_gain;
  logic [BASES-1:0][GAIN_WIDTH-1:0]      basis_gain;

  logic       member;
  logic       portable;
  logic       basisable;
  logic [3:0] port_count;
  logic [2:0] basis_count;
  logic       won;
  logic       port_pick;
  logic       basis_pick;
  logic       replace;

  logic [ROW_BITS-1:0] energy;

  // each register group has its own clock gate, which also serves as its load enable
  logic state_clk;
  logic group_clk;
  logic cand_clk;
  logic energy_clk;
  logic port_clk;
  logic basis_clk;
  logic column_clk;

  csi_clock_gate u_state_gate (
    .clk(clk),
    .enable(rst | subset_load | port_pick | basis_pick),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  csi_clock_gate u_group_gate (
    .clk(clk),
    .enable(rst | stage_p1),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  csi_clock_gate u_cand_gate (
    .clk(clk),
    .enable(rst | stage_p2),
    .scan_en(scan_en),
    .gated_clk(cand_clk)
  );

  csi_clock_gate u_energy_gate (
    .clk(clk),
    .enable(rst | (stage_p4 & won)),
    .scan_en(scan_en),
    .gated_clk(energy_clk)
  );

  csi_clock_gate u_port_gate (
    .clk(clk),
    .enable(rst | subset_load | basis_pick),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  csi_clock_gate u_basis_gate (
    .clk(clk),
    .enable(rst | subset_load | port_pick),
    .scan_en(scan_en),
    .gated_clk(basis_clk)
  );

  // first-pick gains
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_row
    logic                  row_clk;
    logic [GAIN_WIDTH-1:0] gain;

    csi_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (copy_write & copy_index == 5'(j))),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      gain <= store_data[128 +: GAIN_WIDTH];
    end

    assign copy_port_gain[j] = gain;
  end

  csi_clock_gate u_column_gate (
    .clk(clk),
    .enable(rst | (copy_write & copy_index == 5'(CANDIDATES))),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int b = 0; b < BASES; b++) begin
      copy_basis_gain[b] <= store_data[32 * b +: GAIN_WIDTH];
    end
  end

  // eligibility next state
  logic       member_next;
  logic [3:0] port_count_next;
  logic [2:0] basis_count_next;
  logic       portable_next;
  logic       basisable_next;

  always_comb begin
    member_next = subset_load ? subset_member : member;
    port_count_next = subset_load ? 4'd0 : port_count + 4'(port_pick);
    basis_count_next = subset_load ? 3'd0 : basis_count + 3'(basis_pick);
    portable_next = member_next && port_count_next < port_limit;
    basisable_next = member_next && basis_count_next < basis_limit;
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      member <= 1'b0;
      portable <= 1'b0;
      basisable <= 1'b0;
      port_count <= '0;
      basis_count <= '0;
      selected_ports <= '0;
      selected_bases <= '0;
    end else begin
      member <= member_next;
      port_count <= port_count_next;
      basis_count <= basis_count_next;
      portable <= portable_next;
      basisable <= basisable_next;
      if (subset_load) begin
        selected_ports <= '0;
        selected_bases <= '0;
      end else if (port_pick) begin
        selected_ports[cand_word[3:0]] <= 1'b1;
      end else if (basis_pick) begin
        selected_bases[cand_word[2:0]] <= 1'b1;
      end
    end
  end

  assign eligible = (portable && !(&selected_ports)) || (basisable && !(&selected_bases));

  // P1 gains behind their eligibility, groups of four
  // eligibility is the top bit of each compared value rather than a mask on the gain, because the
  // late flag then meets only the last stage of each compare
  logic [ENTRIES-1:0][20:0] entry_value;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      entry_value[j] = {portable && !selected_ports[j], port_gain[j]};
    end
    for (int b = 0; b < BASES; b++) begin
      entry_value[CANDIDATES + b] = {basisable && !selected_bases[b], basis_gain[b]};
    end
  end

  // store word of entry e: port j is word j, basis b is word 16 + b
  function automatic logic [4:0] entry_word(int e);
    return e < CANDIDATES ? 5'(e) : 5'(16 + e - CANDIDATES);
  endfunction

  logic [GROUPS-1:0][20:0] group_value;
  logic [GROUPS-1:0][1:0]  group_place;
  logic [GROUPS-1:0][20:0] group_value_next;
  logic [GROUPS-1:0][1:0]  group_place_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int SIZE = (ENTRIES - FIRST < 4) ? ENTRIES - FIRST : 4;

    logic [SIZE-1:0][1:0] place;

    always_comb begin
      for (int i = 0; i < SIZE; i++) begin
        place[i] = 2'(i);
      end
    end

    csi_pursuit_argmax #(
      .ENTRIES(SIZE),
      .WIDTH(21),
      .TAG_WIDTH(2)
    ) u_argmax (
      .value(entry_value[FIRST +: SIZE]),
      .tag(place),
      .winner(),
      .best_value(group_value_next[g]),
      .best_tag(group_place_next[g])
    );
  end

  always_ff @(posedge group_clk) begin
    group_value <= group_value_next;
    group_place <= group_place_next;
  end

  // P2 point winner
  logic [GROUPS-1:0][4:0] group_word;
  logic [20:0]            cand_value_next;
  logic [4:0]             cand_word_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = entry_word(4 * g);
      for (int i = 1; i < 4; i++) begin
        if (group_place[g] == 2'(i) && 4 * g + i < ENTRIES) begin
          group_word[g] = entry_word(4 * g + i);
        end
      end
    end
  end

  csi_pursuit_argmax #(
    .ENTRIES(GROUPS),
    .WIDTH(21),
    .TAG_WIDTH(5)
  ) u_argmax (
    .value(group_value),
    .tag(group_word),
    .winner(),
    .best_value(cand_value_next),
    .best_tag(cand_word_next)
  );

  always_ff @(posedge cand_clk) begin
    cand_value <= cand_value_next;
  end

  // the word drives the macro address, so it is reset
  always_ff @(posedge cand_clk) begin
    if (rst) begin
      cand_word <= '0;
    end else begin
      cand_word <= cand_word_next;
    end
  end

  // gain added to the captured energy
  assign cand_capture = (cand_word[4] ? port_count != '0 : basis_count != '0) ? cand_value[19:0] : '0;

  // P3 winner flag, P4 store data and replace flag
  always_ff @(posedge clk) begin
    if (rst) begin
      won <= 1'b0;
    end else if (stage_p3) begin
      won <= pick_win;
    end
  end

  always_ff @(posedge energy_clk) begin
    energy <= store_data[ROW_BITS-1:0];
    replace <= cand_word[4] ? basis_count == '0 : port_count == '0;
  end

  // P5 which gains take the row or column
  always_ff @(posedge clk) begin
    if (rst) begin
      port_pick <= 1'b0;
      basis_pick <= 1'b0;
    end else begin
      port_pick <= stage_p5 && won && !cand_word[4];
      basis_pick <= stage_p5 && won && cand_word[4];
    end
  end

  // P6 gains added or replaced
  // a point outside the subset takes zero gains, because its copy may never have been read and
  // unknown gains would reach the compares
  always_ff @(posedge port_clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      if (subset_load) begin
        port_gain[j] <= subset_member ? copy_port_gain[j] : '0;
      end else begin
        port_gain[j] <= (replace ? '0 : port_gain[j]) + GAIN_WIDTH'(energy[ENERGY_WIDTH * j +: ENERGY_WIDTH]);
      end
    end
  end

  always_ff @(posedge basis_clk) begin
    for (int b = 0; b < BASES; b++) begin
      if (subset_load) begin
        basis_gain[b] <= subset_member ? copy_basis_gain[b] : '0;
      end else begin
        basis_gain[b] <= (replace ? '0 : basis_gain[b]) + GAIN_WIDTH'(energy[ENERGY_WIDTH * b +: ENERGY_WIDTH]);
      end
    end
  end

endmodule
