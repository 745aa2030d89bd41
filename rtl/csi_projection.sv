module csi_projection #(
  parameter int CANDIDATES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic                        token_valid,
  output logic                        token_ready,
  input  logic                        token_end,
  input  logic                        token_error,
  input  logic [1:0]                  token_point,
  input  logic                        token_first,
  input  logic [15:0]                 token_seq,
  input  logic [CANDIDATES-1:0][3:0]  token_slots,
  input  logic [3:0]                  rec_basis_offset,

  output logic [3:0]                  raw_rd_en,
  output logic [3:0][7:0]             raw_rd_addr,
  input  logic [3:0][127:0]           raw_rd_data,
  output logic [3:0]                  raw_release,

  input  logic                        coef_release,
  output logic [3:0][3:0]             coef_wr_en,
  output logic [3:0][3:0][7:0]        coef_wr_addr,
  output logic [3:0][3:0][63:0]       coef_wr_data,

  output logic                        done_valid,
  input  logic                        done_ready,
  output logic                        done_end,
  output logic                        done_error,
  output logic [1:0]                  done_point,
  output logic                        done_first,
  output logic [15:0]                 done_seq
);

  localparam int LAST = CANDIDATES - 1;
  localparam int DONE_DEPTH = 4;

  typedef struct packed {
    logic        report_end;
    logic        error;
    logic [1:0]  point;
    logic        first;
    logic [15:0] seq;
  } done_t;

  logic gated_clk;
  logic beat_clk;
  logic work;

  // token intake
  logic        half_free;
  logic        lead_free;
  logic        done_space;
  logic        token_take;
  logic        point_take;
  logic        lead_busy;
  logic [8:0]  lead_count;

  // coefficient halves
  logic [1:0]       held;
  logic [1:0][15:0] owner;
  logic [15:0]      release_seq;

  // next point for lane 0
  logic                       launch;
  logic [1:0]                 launch_point;
  logic                       launch_half;
  logic [3:0]                 launch_offset;
  logic [CANDIDATES-1:0][3:0] launch_slots;

  // lanes
  logic [CANDIDATES-1:0]        lane_start;
  logic [CANDIDATES-1:0][1:0]   lane_start_point;
  logic [CANDIDATES-1:0]        lane_start_half;
  logic [CANDIDATES-1:0][3:0]   lane_start_offset;
  logic [CANDIDATES-1:0]        lane_start_out;
  logic [CANDIDATES-1:0][1:0]   lane_chain_point;
  logic [CANDIDATES-1:0]        lane_chain_half;
  logic [CANDIDATES-1:0][3:0]   lane_chain_offset;
  logic [CANDIDATES-1:0]        lane_rd_req;
  logic [CANDIDATES-1:0][1:0]   lane_rd_point;
  logic [CANDIDATES-1:0][7:0]   lane_rd_addr;
  logic [CANDIDATES-1:0]        lane_wr_valid;
  logic [CANDIDATES-1:0][1:0]   lane_wr_point;
  logic [CANDIDATES-1:0]        lane_wr_half;
  logic [CANDIDATES-1:0][1:0]   lane_wr_antenna;
  logic [CANDIDATES-1:0][2:0]   lane_wr_basis;
  logic [CANDIDATES-1:0][63:0]  lane_wr_data;
  logic [CANDIDATES-1:0]        lane_fetching;
  logic [CANDIDATES-1:0]        lane_busy;

  // raw reads
  logic         read_any;
  logic [1:0]   read_point;
  logic [7:0]   read_addr;
  logic [7:0]   read_addr_q;
  logic [1:0]   read_point_q;
  logic         data_valid;
  logic [1:0]   data_point;
  logic [127:0] beat;
  logic [3:0]   release_pending;

  // coefficient writes
  logic [3:0]       group_valid;
  logic [3:0][1:0]  group_point;
  logic [3:0]       group_half;
  logic [3:0][1:0]  group_antenna;
  logic [3:0][2:0]  group_basis;
  logic [3:0][3:0]  group_lane;
  logic [3:0][63:0] group_data;
  logic [3:0]       bank_valid;
  logic [3:0][1:0]  bank_point;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_data;
  logic [3:0][7:0]  bank_addr_q;
  logic [3:0][63:0] bank_data_q;
  logic             finish_pending;

  // done tokens
  done_t      done_queue [DONE_DEPTH];
  done_t      done_head;
  logic [1:0] done_rd;
  logic [1:0] done_wr;
  logic [2:0] done_count;
  logic [2:0] finished;
  logic       done_take;

  assign work = rst | token_valid | coef_release | launch | lead_busy | (|lane_busy) |
                (done_count != 3'd0) | (|raw_rd_en) | data_valid | (|release_pending) |
                (|raw_release) | (|coef_wr_en) | finish_pending;

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(work),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // token intake
  // A point starts a multiple of 32 cycles after any point that is still fetching, so that no two lanes
  // read in the same cycle.
  assign half_free = !held[token_seq[0]];
  assign lead_free = !lead_busy && (lead_count[4:0] == 5'd0 || !(|lane_fetching));
  assign done_space = done_count != 3'(DONE_DEPTH);
  assign token_ready = token_valid && done_space && (token_end || (lead_free && (!token_first || half_free)));
  assign token_take = token_valid && token_ready;
  assign point_take = token_take && !token_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch <= 1'b0;
      lead_busy <= 1'b0;
      lead_count <= '0;
    end else begin
      launch <= point_take;
      lead_count <= point_take ? 9'd1 : lead_count + 9'd1;
      if (point_take)
        lead_busy <= 1'b1;
      else if (lead_count == 9'd511)
        lead_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (point_take) begin
      launch_point <= token_point;
      launch_half <= token_seq[0];
      launch_offset <= rec_basis_offset;
      launch_slots <= token_slots;
    end
  end

  // coefficient halves
  // Every report, an error report included, gets one coef_release in sequence order, but only reports with
  // points hold a half, so a release frees its half only if the released report is the one holding it.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held <= '0;
      release_seq <= '0;
    end else begin
      if (point_take && token_first)
        held[token_seq[0]] <= 1'b1;
      if (coef_release) begin
        release_seq <= release_seq + 16'd1;
        if (held[release_seq[0]] && owner[release_seq[0]] == release_seq)
          held[release_seq[0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (point_take && token_first)
      owner[token_seq[0]] <= token_seq;
  end

  // lanes
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_lane
    if (j == 0) begin : g_first
      assign lane_start[j] = launch;
      assign lane_start_point[j] = launch_point;
      assign lane_start_half[j] = launch_half;
      assign lane_start_offset[j] = launch_offset;
    end else begin : g_next
      assign lane_start[j] = lane_start_out[j - 1];
      assign lane_start_point[j] = lane_chain_point[j - 1];
      assign lane_start_half[j] = lane_chain_half[j - 1];
      assign lane_start_offset[j] = lane_chain_offset[j - 1];
    end

    csi_projection_lane #(
      .LANE(j)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start_in(lane_start[j]),
      .start_point(lane_start_point[j]),
      .start_half(lane_start_half[j]),
      .start_offset(lane_start_offset[j]),
      .start_slot(launch_slots[j]),
      .start_out(lane_start_out[j]),
      .chain_point(lane_chain_point[j]),
      .chain_half(lane_chain_half[j]),
      .chain_offset(lane_chain_offset[j]),
      .rd_req(lane_rd_req[j]),
      .rd_point(lane_rd_point[j]),
      .rd_addr(lane_rd_addr[j]),
      .beat(beat),
      .wr_valid(lane_wr_valid[j]),
      .wr_point(lane_wr_point[j]),
      .wr_half(lane_wr_half[j]),
      .wr_antenna(lane_wr_antenna[j]),
      .wr_basis(lane_wr_basis[j]),
      .wr_data(lane_wr_data[j]),
      .fetching(lane_fetching[j]),
      .busy(lane_busy[j])
    );
  end

  // raw reads
  always_comb begin
    read_any = 1'b0;
    read_point = 2'd0;
    read_addr = 8'd0;
    for (int j = 0; j < CANDIDATES; j++) begin
      read_any |= lane_rd_req[j];
      read_point |= lane_rd_point[j];
      read_addr |= lane_rd_addr[j];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      raw_rd_en <= '0;
      read_point_q <= '0;
      data_valid <= 1'b0;
      data_point <= '0;
      release_pending <= '0;
      raw_release <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        raw_rd_en[q] <= read_any && read_point == 2'(q);
        release_pending[q] <= lane_rd_req[LAST] && lane_rd_addr[LAST][3:0] == 4'd15 &&
                              lane_rd_point[LAST] == 2'(q);
      end
      read_point_q <= read_point;
      data_valid <= |raw_rd_en;
      data_point <= read_point_q;
      raw_release <= release_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_addr_q <= read_addr;
  end

  for (genvar q = 0; q < 4; q++) begin : g_raw_addr
    assign raw_rd_addr[q] = read_addr_q;
  end

  csi_clock_gate u_beat_gate (
    .clk(clk),
    .enable(rst | data_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= raw_rd_data[data_point];
  end

  // coefficient writes
  // Lanes four apart are never in their last subband together, and the up to four lanes that are in it
  // write four different antennas, so each antenna takes its data from one of four lane groups.
  always_comb begin
    group_valid = '0;
    group_point = '0;
    group_half = '0;
    group_antenna = '0;
    group_basis = '0;
    group_lane = '0;
    group_data = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      group_valid[j % 4] |= lane_wr_valid[j];
      group_point[j % 4] |= lane_wr_point[j];
      group_half[j % 4] |= lane_wr_half[j];
      group_antenna[j % 4] |= lane_wr_antenna[j];
      group_basis[j % 4] |= lane_wr_basis[j];
      group_lane[j % 4] |= lane_wr_valid[j] ? 4'(j) : 4'd0;
      group_data[j % 4] |= lane_wr_data[j];
    end
  end

  always_comb begin
    bank_valid = '0;
    bank_point = '0;
    bank_addr = '0;
    bank_data = '0;
    for (int r = 0; r < 4; r++) begin
      for (int g = 0; g < 4; g++) begin
        if (group_valid[g] && group_antenna[g] == 2'(r)) begin
          bank_valid[r] |= 1'b1;
          bank_point[r] |= group_point[g];
          bank_addr[r] |= {group_half[g], group_lane[g], group_basis[g]};
          bank_data[r] |= group_data[g];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_wr_en <= '0;
      finish_pending <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        for (int r = 0; r < 4; r++)
          coef_wr_en[q][r] <= bank_valid[r] && bank_point[r] == 2'(q);
      end
      finish_pending <= lane_wr_valid[LAST] && lane_wr_antenna[LAST] == 2'd3 && lane_wr_basis[LAST] == 3'd7;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_addr_q <= bank_addr;
    bank_data_q <= bank_data;
  end

  for (genvar q = 0; q < 4; q++) begin : g_wr_point
    for (genvar r = 0; r < 4; r++) begin : g_wr_antenna
      assign coef_wr_addr[q][r] = bank_addr_q[r];
      assign coef_wr_data[q][r] = bank_data_q[r];
    end
  end

  // done tokens
  // Every token takes its queue entry when it is accepted, and a point entry leaves only after its last
  // coefficient write, so tokens leave in order.
  assign done_head = done_queue[done_rd];
  assign done_valid = done_count != 3'd0 && (done_head.report_end || finished != 3'd0);
  assign done_end = done_head.report_end;
  assign done_error = done_head.error;
  assign done_point = done_head.point;
  assign done_first = done_head.first;
  assign done_seq = done_head.seq;
  assign done_take = done_valid && done_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      done_rd <= '0;
      done_wr <= '0;
      done_count <= '0;
      finished <= '0;
    end else begin
      if (token_take)
        done_wr <= done_wr + 2'd1;
      if (done_take)
        done_rd <= done_rd + 2'd1;
      done_count <= done_count + 3'(token_take) - 3'(done_take);
      finished <= finished + 3'(finish_pending) - 3'(done_take && !done_head.report_end);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (token_take) begin
      done_queue[done_wr].report_end <= token_end;
      done_queue[done_wr].error <= token_error;
      done_queue[done_wr].point <= token_point;
      done_queue[done_wr].first <= token_first;
      done_queue[done_wr].seq <= token_seq;
    end
  end

  // checks
  one_read_a_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(lane_rd_req));

  for (genvar r = 0; r < 4; r++) begin : g_check_antenna
    logic [CANDIDATES-1:0] writers;
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_writer
      assign writers[j] = lane_wr_valid[j] && lane_wr_antenna[j] == 2'(r);
    end
    one_write_a_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(writers));
  end

  // with the check below, every write lands in a half that its report took while free and still holds
  take_released_half : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    point_take && token_first |-> !held[token_seq[0]]);

  for (genvar q = 0; q < 4; q++) begin : g_check_point
    for (genvar r = 0; r < 4; r++) begin : g_check_bank
      write_held_half : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        coef_wr_en[q][r] |-> held[coef_wr_addr[q][r][7]]);
    end
  end

endmodule
