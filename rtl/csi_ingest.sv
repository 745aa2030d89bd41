module csi_ingest #(
  parameter int CANDIDATES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_sync,
  input  logic scan_en,
  input  logic est_tvalid,
  output logic est_tready,
  input  logic [127:0] est_tdata,
  input  logic est_tlast,
  input  csi_pkg::settings_t active,
  input  logic record_free,
  output logic record_open,
  output logic [15:0] record_seq,
  output csi_pkg::settings_t record_settings,
  output logic record_ports_valid,
  output logic [1:0] record_ports_point,
  output logic [CANDIDATES-1:0][4:0] record_ports,
  output logic token_valid,
  input  logic token_ready,
  output logic token_end,
  output logic token_error,
  output logic [1:0] token_point,
  output logic token_first,
  output logic [15:0] token_seq,
  output logic [CANDIDATES-1:0][3:0] token_slots,
  input  logic [3:0] raw_rd_en,
  input  logic [3:0][7:0] raw_rd_addr,
  output logic [3:0][127:0] raw_rd_data,
  input  logic [3:0] raw_release
);

  import csi_pkg::*;

  localparam int SKID = 3;
  localparam int TOKENS = 3;
  localparam int POWER_WIDTH = 22;

  typedef struct packed {
    logic [4:0] port;
    logic [POWER_WIDTH-1:0] power;
    logic [3:0] slot;
  } candidate_t;

  typedef struct packed {
    logic report_end;
    logic error;
    logic [1:0] point;
    logic first;
    logic [15:0] seq;
    logic [CANDIDATES-1:0][3:0] slots;
  } token_t;

  logic gated_clk;
  logic work;

  logic accept;
  logic tready_q;
  logic in_valid;
  logic in_last;
  logic [127:0] in_data;
  logic [3:0][15:0] in_pairs;

  logic [127:0] skid_data [SKID];
  logic [3:0][15:0] skid_pairs [SKID];
  logic [SKID-1:0] skid_last;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic head_valid;
  logic head_last;
  logic pop;

  logic [3:0] point_enable;
  logic report_open;
  logic dropping;
  logic first_pending;
  logic [1:0] point;
  logic [4:0] port;
  logic [3:0] subband;
  logic [3:0] raw_busy;
  logic [3:0] points_above;
  logic [1:0] next_point;
  logic point_first_beat;
  logic port_first;
  logic port_first_next;
  logic capture_busy;
  logic capture_busy_next;
  csi_pkg::settings_t captured;
  logic point_last_beat;
  logic expected_last;
  logic close_pending;
  logic token_room;
  logic open_report;
  logic take;
  logic take_write;
  logic take_point_token;
  logic take_end;

  logic stage_valid;
  logic stage_write;
  logic stage_point_token;
  logic stage_end;
  logic stage_error;
  logic stage_first;
  logic [1:0] stage_point;
  logic [4:0] stage_port;
  logic [3:0] stage_subband;
  logic [127:0] stage_data;
  logic [3:0] stage_slot;
  logic [3:0][15:0] stage_pairs;
  logic [17:0] stage_power;

  logic rank_valid;
  logic rank_write;
  logic rank_point_token;
  logic rank_end;
  logic rank_error;
  logic rank_first;
  logic [1:0] rank_point;
  logic [4:0] rank_port;
  logic [3:0] rank_subband;
  logic [3:0] rank_slot;
  logic [17:0] rank_power;

  logic final_point;
  logic final_end;
  logic final_error;
  logic final_first;
  logic [1:0] final_point_index;
  logic [CANDIDATES-1:0][3:0] list_slots;
  token_t token_queue [TOKENS];
  token_t point_token;
  token_t end_token;
  logic [1:0] token_count;
  logic [1:0] token_kept;
  logic token_pop;

  candidate_t list [CANDIDATES];
  logic [POWER_WIDTH-1:0] power_sum;
  logic [POWER_WIDTH-1:0] port_power;
  logic signed [POWER_WIDTH:0] margin;
  logic [3:0] free_slot;
  logic [3:0] free_slot_next;
  logic decide;
  logic filling;
  logic keep;
  logic [3:0] remove_index;

  logic scan_active;
  logic [3:0] scan_index;
  logic [3:0] weak_index;
  logic [3:0] weak_slot;
  logic [POWER_WIDTH-1:0] weak_power;
  logic [POWER_WIDTH-1:0] scan_power;
  logic [3:0] scan_slot;

  logic [3:0] raw_write;

  function automatic logic [1:0] lowest_point(logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // upper bytes of one antenna, squared and summed
  function automatic logic [15:0] antenna_power(logic signed [7:0] in_phase, logic signed [7:0] quadrature);
    return 16'(in_phase * in_phase) + 16'(quadrature * quadrature);
  endfunction

  assign work = rst | in_valid | (skid_count != 2'd0) | stage_valid | rank_valid | final_point | final_end |
                token_valid | scan_active | (|raw_release);

  csi_clock_gate u_gate (
    .clk(clk),
    .enable(work),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // port registers
  assign accept = est_tvalid & est_tready;

  // The port registers see every edge and load without an enable, so that no input reaches a clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= est_tdata;
    in_last <= est_tlast;
  end

  // beat power is summed in three steps, by antenna here, by beat in the beat stage and by port at ranking
  for (genvar r = 0; r < 4; r++) begin : g_antenna
    assign in_pairs[r] = antenna_power(in_data[32*r+8 +: 8], in_data[32*r+24 +: 8]);
  end

  // skid buffer
  // est_tready is a flop, so up to two more beats arrive after it falls. It stays high only while the
  // buffer can take the beat in the port register and one more after that. The synchronizer's output
  // holds it low at the first edge at which the reset is active, before the reset has cleared the flop.
  assign head_valid = skid_count != 2'd0;
  assign head_last = skid_last[read_index];
  assign skid_count_next = skid_count + 2'(in_valid) - 2'(pop);
  assign est_tready = tready_q & ~rst_sync;

  // The settings are taken when a report's first beat is accepted, and no further first beat is accepted
  // until that report's record has opened, so that a commit landing in between cannot reach it.
  assign port_first_next = accept ? est_tlast : port_first;
  assign capture_busy_next = (capture_busy & ~open_report) | (accept & port_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      port_first <= 1'b1;
      capture_busy <= 1'b0;
    end else begin
      tready_q <= ((3'(skid_count_next) + 3'(tready_q)) <= 3'(SKID - 1)) & ~(port_first_next & capture_busy_next);
      port_first <= port_first_next;
      capture_busy <= capture_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & port_first) begin
      captured <= active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (in_valid) begin
        write_index <= (write_index == 2'(SKID - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(SKID - 1)) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      skid_data[write_index] <= in_data;
      skid_pairs[write_index] <= in_pairs;
      skid_last[write_index] <= in_last;
    end
  end

  // head beat
  assign points_above = point_enable & (4'b1110 << point);
  assign next_point = lowest_point(points_above[2:0]);
  assign point_first_beat = port == 5'd0 && subband == 4'd0;
  assign point_last_beat = port == 5'd31 && subband == 4'd15;
  assign expected_last = point_last_beat && points_above == 4'd0;

  // one token-producing beat in flight at a time, and only while the queue can take a point and an end token
  assign token_room = (token_count < 2'(TOKENS - 1)) & ~(stage_valid & (stage_point_token | stage_end)) &
                      ~(rank_valid & (rank_point_token | rank_end)) & ~final_point & ~final_end;
  // the sequence number moves on when the end token is formed
  assign close_pending = (stage_valid & stage_end) | (rank_valid & rank_end) | final_end;

  assign open_report = head_valid & ~report_open & ~dropping & record_free & ~close_pending;
  assign take = head_valid & report_open & ~dropping & ~(point_first_beat & raw_busy[point]) &
                (token_room | ~(point_last_beat | head_last));
  assign take_write = take & (head_last == expected_last);
  assign take_point_token = take_write & point_last_beat;
  assign take_end = take & (head_last | expected_last);
  assign pop = take | (head_valid & dropping);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      report_open <= 1'b0;
      dropping <= 1'b0;
      first_pending <= 1'b0;
      point <= '0;
      port <= '0;
      subband <= '0;
      raw_busy <= '0;
    end else begin
      if (open_report) begin
        report_open <= 1'b1;
        first_pending <= 1'b1;
        point <= lowest_point(captured.point_enable[2:0]);
        port <= '0;
        subband <= '0;
      end
      if (take) begin
        if (take_end) begin
          report_open <= 1'b0;
          dropping <= ~head_last;
        end else if (point_last_beat) begin
          point <= next_point;
          port <= '0;
          subband <= '0;
        end else begin
          subband <= subband + 4'd1;
          if (subband == 4'd15) begin
            port <= port + 5'd1;
          end
        end
        if (take_point_token) begin
          first_pending <= 1'b0;
        end
      end
      if (dropping & head_valid & head_last) begin
        dropping <= 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        if (take_point_token && point == 2'(q)) begin
          raw_busy[q] <= 1'b1;
        end else if (raw_release[q]) begin
          raw_busy[q] <= 1'b0;
        end
      end
    end
  end

  // the record queue takes the settings in the same cycle
  always_ff @(posedge gated_clk) begin
    if (open_report) begin
      point_enable <= captured.point_enable;
    end
  end

  assign record_open = open_report;
  assign record_settings = captured;

  // beat stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      stage_write <= take_write;
      stage_point_token <= take_point_token;
      stage_end <= take_end;
      stage_error <= take_end & ~take_write;
      stage_first <= first_pending;
      stage_point <= point;
      stage_port <= port;
      stage_subband <= subband;
      stage_data <= skid_data[read_index];
      stage_pairs <= skid_pairs[read_index];
    end
  end

  // the first beat of a port goes to the slot that the previous port's ranking frees in the same cycle
  assign stage_slot = (stage_port == 5'd0) ? 4'd0 : free_slot_next;

  assign stage_power = 18'(stage_pairs[0]) + 18'(stage_pairs[1]) + 18'(stage_pairs[2]) + 18'(stage_pairs[3]);

  for (genvar q = 0; q < 4; q++) begin : g_raw
    assign raw_write[q] = stage_valid && stage_write && stage_point == 2'(q);

    csi_sram_256x128 u_raw (
      .clk(clk),
      .ce(raw_write[q] | raw_rd_en[q]),
      .we(raw_write[q]),
      .addr(raw_write[q] ? {stage_slot, stage_subband} : raw_rd_addr[q]),
      .wdata(stage_data),
      .rdata(raw_rd_data[q])
    );
  end

  // rank stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      rank_write <= stage_write;
      rank_point_token <= stage_point_token;
      rank_end <= stage_end;
      rank_error <= stage_error;
      rank_first <= stage_first;
      rank_point <= stage_point;
      rank_port <= stage_port;
      rank_subband <= stage_subband;
      rank_slot <= stage_slot;
      rank_power <= stage_power;
    end
  end

  // ranking at the end of each port
  // the keep test compares the last beat with the weakest power less the first fifteen beats, which
  // keeps the long sum off the path to the next raw buffer address
  assign port_power = (rank_subband == 4'd0) ? POWER_WIDTH'(rank_power) : power_sum + POWER_WIDTH'(rank_power);
  assign margin = $signed({1'b0, weak_power}) - $signed({1'b0, power_sum});
  assign decide = rank_valid & rank_write & (rank_subband == 4'd15);
  assign filling = rank_port < 5'(CANDIDATES);
  assign keep = filling | ($signed({5'b0, rank_power}) > margin);
  assign remove_index = filling ? 4'd0 : weak_index;

  always_comb begin
    free_slot_next = free_slot;
    if (decide) begin
      if (filling) begin
        free_slot_next = rank_slot + 4'd1;
      end else if (keep) begin
        free_slot_next = weak_slot;
      end else begin
        free_slot_next = rank_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    free_slot <= free_slot_next;
    if (rank_valid & rank_write) begin
      power_sum <= port_power;
    end
    if (decide & keep) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        if (4'(i) >= remove_index) begin
          list[i] <= list[i+1];
        end
      end
      list[CANDIDATES-1] <= '{port: rank_port, power: port_power, slot: rank_slot};
    end
  end

  // weakest candidate, one entry a cycle after every change of a full list
  assign scan_power = list[scan_index].power;
  assign scan_slot = list[scan_index].slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_index <= '0;
    end else if (decide & keep & (rank_port >= 5'(CANDIDATES - 1)) & (rank_port != 5'd31)) begin
      scan_active <= 1'b1;
      scan_index <= '0;
    end else if (scan_active) begin
      scan_index <= scan_index + 4'd1;
      if (scan_index == 4'(CANDIDATES - 1)) begin
        scan_active <= 1'b0;
      end
    end
  end

  // among equal powers the later entry has the higher port number and is the weaker
  always_ff @(posedge gated_clk) begin
    if (scan_active && (scan_index == 4'd0 || scan_power <= weak_power)) begin
      weak_index <= scan_index;
      weak_slot <= scan_slot;
      weak_power <= scan_power;
    end
  end

  // token stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      final_point <= 1'b0;
      final_end <= 1'b0;
    end else begin
      final_point <= rank_valid & rank_point_token;
      final_end <= rank_valid & rank_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rank_valid) begin
      final_error <= rank_error;
      final_first <= rank_first;
      final_point_index <= rank_point;
    end
  end

  assign record_ports_valid = final_point;
  assign record_ports_point = final_point_index;

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_list
    assign record_ports[j] = list[j].port;
    assign list_slots[j] = list[j].slot;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_seq <= '0;
    end else if (final_end) begin
      record_seq <= record_seq + 16'd1;
    end
  end

  // token queue
  assign point_token = '{report_end: 1'b0, error: 1'b0, point: final_point_index, first: final_first,
                         seq: record_seq, slots: list_slots};
  assign end_token = '{report_end: 1'b1, error: final_error, point: final_point_index, first: 1'b0,
                       seq: record_seq, slots: '0};
  assign token_pop = token_valid & token_ready;
  assign token_kept = token_count - 2'(token_pop);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      token_count <= '0;
    end else begin
      token_count <= token_kept + 2'(final_point) + 2'(final_end);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (token_pop) begin
      for (int i = 0; i < TOKENS - 1; i++) begin
        token_queue[i] <= token_queue[i+1];
      end
    end
    if (final_point) begin
      token_queue[token_kept] <= point_token;
    end
    if (final_end) begin
      token_queue[token_kept + 2'(final_point)] <= end_token;
    end
  end

  assign token_valid = token_count != 2'd0;
  assign token_end = token_queue[0].report_end;
  assign token_error = token_queue[0].error;
  assign token_point = token_queue[0].point;
  assign token_first = token_queue[0].first;
  assign token_seq = token_queue[0].seq;
  assign token_slots = token_queue[0].slots;

  // checks
  logic [3:0] projection_owns;

  always_ff @(posedge clk) begin
    if (rst) begin
      projection_owns <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (token_valid && token_ready && !token_end && token_point == 2'(q)) begin
          projection_owns[q] <= 1'b1;
        end else if (raw_release[q]) begin
          projection_owns[q] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (raw_write & projection_owns) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (raw_write & raw_rd_en) == 4'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_valid && skid_count == 2'(SKID) && !pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) decide && !filling |-> !scan_active);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) 3'(token_kept) + 3'(final_point) + 3'(final_end) <= 3'(TOKENS));

endmodule
