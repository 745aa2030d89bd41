`timescale 1ns / 1ps

module csi_reset_tb;

  localparam int REPORT_BEATS = 2048;
  localparam int RESET_MIN_PS = 64000;
  localparam int RESETS = 16;
  localparam int WAIT_LIMIT = 20000;
  // A reset must meet a port that has taken a beat at each of this many edges up to edge 2. Just after a
  // release the skid buffer fills and est_tready falls at edge 3 by itself, which would leave edge 3 untried.
  localparam int STEADY_BEATS = 8;

  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic         est_tvalid = 1'b0;
  logic         est_tready;
  logic [127:0] est_tdata = '0;
  logic         est_tlast = 1'b0;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b1;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  csi_engine dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tdata(est_tdata),
    .est_tlast(est_tlast),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(16'h0011),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  logic core_reset;
  logic ctrl_reset;
  assign core_reset = dut.u_core_reset.rst;
  assign ctrl_reset = dut.u_ctrl_reset.rst;

  // clocks
  real period_ns = 0.892857;
  int half_ps;
  int period_ps;
  int reset_cycles;
  realtime ctrl_edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    period_ps = 2 * half_ps;
    reset_cycles = (RESET_MIN_PS + period_ps - 1) / period_ps;
    fork
      forever #(half_ps * 1.0e-3) clk_core = ~clk_core;
      forever #2.0 clk_ctrl = ~clk_ctrl;
    join_none
  end

  always @(posedge clk_ctrl) ctrl_edge_time = $realtime;

  // source and check
  // est_tvalid stays at 1 from the first release on, with the first beat of a new report once the reset is
  // active, so that every edge of every reset is checked against an offered beat.
  bit checking = 1'b0;
  int stream_index = 0;
  int fall_edge = 0;
  int edge_beats = 0;
  int reset_beats = 0;
  int reset_edge_beats = 0;
  int failures = 0;
  int run_length = 0;
  bit steady = 1'b0;
  int edge3_index = -1;
  int last_edge_index = -1;
  bit edge3_active = 1'b0;

  function automatic logic [127:0] beat_data(input int index);
    return {4{32'(index) * 32'h9e37_79b9 + 32'h7f4a_7c15}};
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    int next_index;

    fall_edge = rst_core_n ? 0 : fall_edge + 1;
    taken = est_tvalid === 1'b1 && est_tready === 1'b1;
    run_length = taken ? run_length + 1 : 0;

    if (checking) begin
      if (core_reset !== 1'b0 && core_reset !== 1'b1) begin
        $error("synchronized core reset unknown at %0t", $realtime);
        failures++;
      end else if (core_reset && (est_tvalid & est_tready) !== 1'b0) begin
        $error("beat %0d taken at %0t, core edge %0d after the fall, while the synchronized core reset is active",
               stream_index, $realtime, fall_edge);
        reset_beats++;
        failures++;
      end
    end

    if (fall_edge == 1 || fall_edge == 2) begin
      if (taken) begin
        reset_edge_beats++;
        last_edge_index = stream_index;
      end
    end
    if (fall_edge == 2) steady = run_length >= STEADY_BEATS;
    if (fall_edge == 3) begin
      edge3_index = stream_index;
      edge3_active = core_reset === 1'b1;
    end

    next_index = taken ? stream_index + 1 : stream_index;
    if (core_reset !== 1'b0) next_index = 0;
    stream_index <= next_index;
    est_tdata <= beat_data(next_index);
    est_tlast <= next_index % REPORT_BEATS == REPORT_BEATS - 1;
  end

  // register port
  // Reads of STATUS back to back, so that a request is held at 1 through every control reset. From the
  // edge after the first at which the synchronized control reset is active, reg_ack must be 0.
  bit ctrl_reset_before = 1'b0;
  int ctrl_reset_requests = 0;
  int ctrl_reset_acks = 0;

  always @(posedge clk_ctrl) begin
    if (checking) begin
      if (ctrl_reset !== 1'b0 && ctrl_reset !== 1'b1) begin
        $error("synchronized control reset unknown at %0t", $realtime);
        failures++;
      end else if (ctrl_reset && ctrl_reset_before) begin
        if (reg_req === 1'b1) ctrl_reset_requests++;
        if (reg_ack !== 1'b0) begin
          $error("reg_ack at 1 at %0t, while the synchronized control reset is active since the edge before",
                 $realtime);
          ctrl_reset_acks++;
          failures++;
        end
      end
      ctrl_reset_before <= ctrl_reset === 1'b1;
      if (reg_ack === 1'b1) begin
        reg_req <= 1'b0;
      end else if (reg_req === 1'b0) begin
        reg_req <= 1'b1;
      end
    end
  end

  // a beat of the stream by its place in its report
  function automatic string beat_text(input int index);
    if (index < 0) return "none";
    if (index % REPORT_BEATS == 0) return $sformatf("first beat of report %0d", index / REPORT_BEATS);
    return $sformatf("beat %0d of report %0d", index % REPORT_BEATS, index / REPORT_BEATS);
  endfunction

  task automatic wait_release();
    int cycles;
    cycles = 0;
    while (core_reset !== 1'b0) begin
      @(posedge clk_core);
      if (++cycles > WAIT_LIMIT) $fatal(1, "core domain still in reset %0d cycles after the release", cycles);
    end
  endtask

  // resets
  // Each entry gives the stream beat to be offered at edge 3 if the port takes a beat at every edge, counted
  // from the first beat after the previous reset (2048 is the second report's first beat).
  int edge3_target [RESETS] = '{700, 2048, 1024, 2047, 2049, 2048, 40, 2048, 1500, 2050, 2048, 512, 1999, 2048,
                                300, 2048};
  bit ctrl_too [RESETS] = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1};

  initial begin
    int phase_ps;
    int cycles;
    int ctrl_resets;
    int first_beat_resets;
    int mid_report_resets;
    int stalled_resets;
    int requests_before;
    string ctrl_text;

    ctrl_resets = 0;
    first_beat_resets = 0;
    mid_report_resets = 0;
    stalled_resets = 0;
    $timeformat(-9, 3, " ns", 0);
    #0.001;
    $display("clk_core %0d ps, clk_ctrl 4000 ps, resets of %0d core cycles", period_ps, reset_cycles);

    // power-on reset of both domains
    repeat (reset_cycles) @(posedge clk_core);
    #(half_ps * 1.0e-3);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    checking = 1'b1;
    est_tvalid = 1'b1;
    wait_release();

    for (int i = 0; i < RESETS; i++) begin
      phase_ps = 1 + (i * 7 % RESETS) * (period_ps - 2) / (RESETS - 1);

      cycles = 0;
      do begin
        @(posedge clk_core);
        if (++cycles > WAIT_LIMIT) $fatal(1, "reset %0d: beat %0d never taken", i, edge3_target[i] - 3);
      end while (!(est_tvalid === 1'b1 && est_tready === 1'b1 && stream_index == edge3_target[i] - 3));

      // fall between two core edges
      #(phase_ps * 1.0e-3);
      requests_before = ctrl_reset_requests;
      ctrl_text = "";
      rst_core_n = 1'b0;
      reset_edge_beats = 0;
      last_edge_index = -1;
      edge3_index = -1;
      edge3_active = 1'b0;
      steady = 1'b0;
      if (ctrl_too[i]) begin
        rst_ctrl_n = 1'b0;
        ctrl_resets++;
        ctrl_text = $sformatf(", control reset %0d ps after a control edge",
                              int'(($realtime - ctrl_edge_time) * 1000.0));
      end

      repeat (reset_cycles) @(posedge clk_core);
      #(phase_ps * 1.0e-3);
      rst_core_n = 1'b1;
      rst_ctrl_n = 1'b1;

      if (!edge3_active) begin
        $error("reset %0d: synchronized core reset not active at edge 3", i);
        failures++;
      end
      if (edge3_index % REPORT_BEATS == 0) begin
        first_beat_resets++;
      end else begin
        mid_report_resets++;
      end
      if (!steady) stalled_resets++;
      edge_beats += reset_edge_beats;
      $display("reset %2d: fall %3d ps after a core edge%s, %0d beats at edges 1 and 2 (last %s), edge 3 offered %s",
               i, phase_ps, ctrl_text, reset_edge_beats, beat_text(last_edge_index), beat_text(edge3_index));

      wait_release();
      if (ctrl_too[i] && ctrl_reset_requests == requests_before) begin
        $error("reset %0d: no request met the control domain in reset", i);
        failures++;
      end
    end

    // verdict
    $display("%0d core resets (%0d with the control domain), edge 3 offered a report's first beat at %0d of them",
             RESETS, ctrl_resets, first_beat_resets);
    $display("%0d beats taken at edges 1 and 2, %0d at an edge with the synchronized core reset active",
             edge_beats, reset_beats);
    $display("%0d control edges in reset with reg_req at 1, %0d with reg_ack at 1", ctrl_reset_requests,
             ctrl_reset_acks);
    if (stalled_resets != 0) begin
      $error("%0d resets met a port that had not taken a beat at each of the %0d edges up to edge 2", stalled_resets,
             STEADY_BEATS);
      failures++;
    end
    if (first_beat_resets == 0 || mid_report_resets == 0) begin
      $error("edge 3 offered a report's first beat at %0d resets and a later beat at %0d", first_beat_resets,
             mid_report_resets);
      failures++;
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
