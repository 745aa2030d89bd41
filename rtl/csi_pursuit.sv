module csi_pursuit #(
  parameter int CANDIDATES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start_valid,
  output logic start_ready,
  input  logic start_error,
  input  logic start_half,
  input  logic [15:0] start_seq,
  input  logic [3:0]  start_point_enable,
  input  logic [3:0]  start_port_limit,
  input  logic [2:0]  start_basis_limit,
  input  logic [19:0] start_penalty,
  output logic [3:0]        store_rd_en,
  output logic [3:0][5:0]   store_rd_addr,
  input  logic [3:0][255:0] store_rd_data,
  output logic energy_release,
  output logic handoff_valid,
  input  logic handoff_release,
  output logic handoff_error,
  output logic handoff_half,
  output logic [15:0] handoff_seq,
  output logic [3:0]  handoff_mask,
  output logic [31:0] handoff_score,
  output logic [3:0][CANDIDATES-1:0] handoff_ports,
  output logic [3:0][7:0] handoff_bases
);

  import csi_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    RUN,
    HANDOFF
  } state_t;

  state_t state;
  logic   unit_clk;

  logic start_take;
  logic copy_read;
  logic copy_done;
  logic copy_write;
  logic [4:0] copy_count;
  logic [4:0] copy_index;
  logic [4:0] copy_word;

  logic stage_p1;
  logic stage_p2;
  logic stage_p3;
  logic stage_p4;
  logic stage_p5;
  logic stage_p6;
  logic slot;
  logic boundary;
  logic subset_load;
  logic any_eligible;

  logic [3:0]  mask;
  logic [3:0]  next_mask;
  logic        next_exists;
  logic        handoff_load;

  logic        report_error;
  logic        report_half;
  logic [15:0] report_seq;
  logic [3:0]  report_points;
  logic [3:0]  port_limit;
  logic [2:0]  basis_limit;
  logic [19:0] penalty;
  logic [21:0] penalty_triple;

  logic [SCORE_WIDTH-1:0] score;
  logic [GAIN_WIDTH-1:0]  pick_gain;

  logic                               best_valid;
  logic [3:0]                         best_mask;
  logic [SCORE_WIDTH-1:0]             best_score;
  logic [POINTS-1:0][CANDIDATES-1:0]  best_ports;
  logic [POINTS-1:0][BASES-1:0]       best_bases;

  logic [POINTS-1:0]                  point_eligible;
  logic [POINTS-1:0][20:0]            cand_value;
  logic [POINTS-1:0][4:0]             cand_word;
  logic [POINTS-1:0][19:0]            cand_capture;
  logic [POINTS-1:0][CANDIDATES-1:0]  selected_ports;
  logic [POINTS-1:0][BASES-1:0]       selected_bases;
  logic [POINTS-1:0]                  pick_win;

  // pick trace
  logic       pick_strobe;
  logic [3:0] pick_mask;
  logic [1:0] pick_point;
  logic       pick_kind;
  logic [3:0] pick_index;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(rst | (state != IDLE) | start_valid),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // control
  assign start_ready = state == IDLE;
  assign start_take = start_valid && start_ready;
  assign handoff_load = state == HANDOFF && !handoff_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_valid) begin
            if (start_error || $countones(start_point_enable) < 2) begin
              state <= HANDOFF;
            end else begin
              state <= COPY;
            end
          end
        end
        COPY: begin
          if (copy_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (boundary && !next_exists) begin
            state <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (handoff_load) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // report fields
  always_ff @(posedge unit_clk) begin
    if (start_take) begin
      report_error <= start_error;
      report_seq <= start_seq;
      report_points <= start_point_enable;
      port_limit <= start_port_limit;
      basis_limit <= start_basis_limit;
      penalty <= start_penalty;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      report_half <= 1'b0;
    end else if (start_take) begin
      report_half <= start_half;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state == COPY) begin
      penalty_triple <= {1'b0, penalty, 1'b0} + 22'(penalty);
    end
  end

  // gain copy
  assign copy_read = state == COPY && copy_count <= 5'(CANDIDATES);
  assign copy_done = state == COPY && copy_count == 5'(CANDIDATES + 1);
  assign copy_word = copy_count == 5'(CANDIDATES) ? 5'd24 : copy_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      copy_count <= '0;
    end else if (start_take) begin
      copy_count <= '0;
    end else if (state == COPY) begin
      copy_count <= copy_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_write <= 1'b0;
      copy_index <= '0;
    end else begin
      copy_write <= copy_read;
      copy_index <= copy_count;
    end
  end

  // pick stages, a free cycle starts a pick or ends the subset
  assign any_eligible = |(point_eligible & mask);
  assign slot = state == RUN && !(stage_p2 || stage_p3 || stage_p4 || stage_p5 || stage_p6);
  assign stage_p1 = slot && any_eligible;
  assign boundary = slot && !any_eligible;
  assign subset_load = boundary && next_exists;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_p2 <= 1'b0;
      stage_p3 <= 1'b0;
      stage_p4 <= 1'b0;
      stage_p5 <= 1'b0;
      stage_p6 <= 1'b0;
    end else begin
      stage_p2 <= stage_p1;
      stage_p3 <= stage_p2;
      stage_p4 <= stage_p3;
      stage_p5 <= stage_p4;
      stage_p6 <= stage_p5;
    end
  end

  // subsets in ascending mask order
  always_comb begin
    next_mask = '0;
    next_exists = 1'b0;
    for (int m = 15; m > 0; m--) begin
      if ($countones(4'(m)) >= 2 && (4'(m) & ~report_points) == 4'd0 && 4'(m) > mask) begin
        next_mask = 4'(m);
        next_exists = 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mask <= '0;
    end else if (start_take) begin
      mask <= '0;
    end else if (subset_load) begin
      mask <= next_mask;
    end
  end

  // point groups
  for (genvar q = 0; q < POINTS; q++) begin : g_point
    csi_pursuit_point #(
      .CANDIDATES(CANDIDATES)
    ) u_point (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .port_limit(port_limit),
      .basis_limit(basis_limit),
      .copy_write(copy_write && report_points[q]),
      .copy_index(copy_index),
      .subset_load(subset_load),
      .subset_member(next_mask[q]),
      .stage_p1(stage_p1),
      .stage_p2(stage_p2),
      .stage_p3(stage_p3),
      .stage_p4(stage_p4),
      .stage_p5(stage_p5),
      .pick_win(pick_win[q]),
      .store_data(store_rd_data[q]),
      .eligible(point_eligible[q]),
      .cand_value(cand_value[q]),
      .cand_word(cand_word[q]),
      .cand_capture(cand_capture[q]),
      .selected_ports(selected_ports[q]),
      .selected_bases(selected_bases[q])
    );
  end

  // P3 winner of the four points
  logic [POINTS-1:0][GAIN_WIDTH+6:0] point_tag;
  logic [20:0]                       pick_value;
  logic [GAIN_WIDTH+6:0]             pick_tag;

  always_comb begin
    for (int q = 0; q < POINTS; q++) begin
      point_tag[q] = {cand_capture[q], cand_word[q], 2'(q)};
    end
  end

  csi_pursuit_argmax #(
    .ENTRIES(POINTS),
    .WIDTH(21),
    .TAG_WIDTH(GAIN_WIDTH + 7)
  ) u_argmax (
    .value(cand_value),
    .tag(point_tag),
    .winner(pick_win),
    .best_value(pick_value),
    .best_tag(pick_tag)
  );

  assign pick_strobe = stage_p3;
  assign pick_mask = mask;
  assign pick_point = pick_tag[1:0];
  assign pick_kind = pick_tag[6];
  assign pick_index = pick_tag[5:2];

  // store reads
  always_comb begin
    for (int q = 0; q < POINTS; q++) begin
      store_rd_en[q] = (copy_read && report_points[q]) || (stage_p3 && pick_win[q]);
      store_rd_addr[q] = {report_half, state == COPY ? copy_word : cand_word[q]};
    end
  end

  // captured energy and score
  always_ff @(posedge unit_clk) begin
    if (stage_p3) begin
      pick_gain <= pick_tag[GAIN_WIDTH+6:7];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (subset_load) begin
      case ($countones(next_mask))
        2: score <= -SCORE_WIDTH'({penalty, 1'b0});
        3: score <= -SCORE_WIDTH'(penalty_triple);
        default: score <= -SCORE_WIDTH'({penalty, 2'b00});
      endcase
    end else if (stage_p6) begin
      score <= score + SCORE_WIDTH'(pick_gain);
    end
  end

  // best subset, ties keep the earlier
  logic best_load;
  logic best_clk;
  logic handoff_clk;

  assign best_load = boundary && mask != '0 && (!best_valid || $signed(score) > $signed(best_score));

  csi_clock_gate u_best_gate (
    .clk(clk),
    .enable(rst | start_take | best_load),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= !start_take;
    end
  end

  always_ff @(posedge best_clk) begin
    if (start_take) begin
      best_mask <= '0;
      best_score <= '0;
      best_ports <= '0;
      best_bases <= '0;
    end else begin
      best_mask <= mask;
      best_score <= score;
      best_ports <= selected_ports;
      best_bases <= selected_bases;
    end
  end

  // hand-off register
  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_valid <= 1'b0;
      energy_release <= 1'b0;
    end else begin
      energy_release <= handoff_load;
      if (handoff_load) begin
        handoff_valid <= 1'b1;
      end else if (handoff_release) begin
        handoff_valid <= 1'b0;
      end
    end
  end

  csi_clock_gate u_handoff_gate (
    .clk(clk),
    .enable(rst | handoff_load),
    .scan_en(scan_en),
    .gated_clk(handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff_error <= report_error;
    handoff_half <= report_half;
    handoff_seq <= report_seq;
    handoff_mask <= best_mask;
    handoff_score <= best_score;
    handoff_ports <= best_ports;
    handoff_bases <= best_bases;
  end

  // pick schedule and store reads
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_p1 |=> stage_p2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_p2 |=> stage_p3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_p3 |=> stage_p4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_p4 |=> stage_p5);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stage_p5 |=> stage_p6);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage_p6 |-> $past(stage_p1, 5));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({stage_p1, stage_p2, stage_p3, stage_p4, stage_p5, stage_p6}));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|store_rd_en) |-> (stage_p3 || copy_read));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage_p3 |-> $onehot(pick_win) && (pick_win & mask) != '0 && pick_value[20]);

endmodule
