`timescale 1ns / 1ps

module csi_ingest_slots_tb;

  import csi_pkg::*;

  localparam int CANDIDATES = 8;
  localparam int SLOTS = CANDIDATES + 1;
  localparam int BEAT_LIMIT = 65536;
  localparam int POINT_LIMIT = 256;

  logic clk = 1'b0;
  logic rst;

  logic                             est_tvalid;
  logic                             est_tready;
  logic [127:0]                     est_tdata;
  logic                             est_tlast;
  settings_t                        active;
  logic                             record_open;
  logic [15:0]                      record_seq;
  settings_t                        record_settings;
  logic                             record_ports_valid;
  logic [1:0]                       record_ports_point;
  logic [CANDIDATES-1:0][4:0]       record_ports;
  logic                             token_valid;
  logic                             token_end;
  logic                             token_error;
  logic [1:0]                       token_point;
  logic                             token_first;
  logic [15:0]                      token_seq;
  logic [CANDIDATES-1:0][3:0]       token_slots;
  logic [3:0]                       raw_rd_en;
  logic [3:0][7:0]                  raw_rd_addr;
  logic [3:0][127:0]                raw_rd_data;
  logic [3:0]                       raw_release;

  csi_ingest #(
    .CANDIDATES(CANDIDATES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .rst_sync(rst),
    .scan_en(1'b0),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tdata(est_tdata),
    .est_tlast(est_tlast),
    .active(active),
    .record_free(1'b1),
    .record_open(record_open),
    .record_seq(record_seq),
    .record_settings(record_settings),
    .record_ports_valid(record_ports_valid),
    .record_ports_point(record_ports_point),
    .record_ports(record_ports),
    .token_valid(token_valid),
    .token_ready(1'b1),
    .token_end(token_end),
    .token_error(token_error),
    .token_point(token_point),
    .token_first(token_first),
    .token_seq(token_seq),
    .token_slots(token_slots),
    .raw_rd_en(raw_rd_en),
    .raw_rd_addr(raw_rd_addr),
    .raw_rd_data(raw_rd_data),
    .raw_release(raw_release)
  );

  always #0.5 clk = ~clk;

  // vectors from ingest_vectors.py
  logic [128:0] beat_file [BEAT_LIMIT];
  logic [3:0]   enable_file [POINT_LIMIT];
  logic [73:0]  point_file [POINT_LIMIT];
  logic [31:0]  size_file [3];
  int beats;
  int reports;
  int points;

  int failures = 0;
  int ported = 0;
  int checked = 0;
  int ends = 0;
  int unsigned source_random = 32'h1b87_3593;

  // kept ports of each point as ingest reported them, in report order
  logic [CANDIDATES-1:0][4:0] reported_ports [POINT_LIMIT];
  logic [CANDIDATES-1:0][3:0] reported_slots [POINT_LIMIT];
  int tokens = 0;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic finish_test();
    if (failures == 0)
      $display("MUTANT TEST PASS csi_ingest slots: %0d points, %0d raw words", checked, checked * CANDIDATES * 16);
    else
      $display("MUTANT TEST FAIL csi_ingest slots: %0d error(s)", failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("error at %0t: %s", $realtime, message);
    if (failures >= 10) finish_test();
  endtask

  // estimate source with random gaps
  logic took = 1'b0;

  always @(posedge clk) took = est_tvalid && est_tready;

  initial begin
    int n;
    int report;
    est_tvalid = 1'b0;
    est_tdata = '0;
    est_tlast = 1'b0;
    active = SETTINGS_DEFAULT;
    wait (rst === 1'b0);
    n = 0;
    report = 0;
    while (n < beats) begin
      @(negedge clk);
      if (took) begin
        if (est_tlast && report + 1 < reports) begin
          report++;
          active.point_enable = enable_file[report];
        end
        n++;
      end
      est_tvalid = n < beats && (next_random(source_random) % 8 != 0);
      if (n < beats) begin
        est_tdata = beat_file[n][127:0];
        est_tlast = beat_file[n][128];
      end
    end
  end

  // kept ports, checked against the model when ingest reports them
  always @(posedge clk) begin
    if (rst === 1'b0 && record_ports_valid === 1'b1) begin
      if (ported >= points) begin
        fail($sformatf("point %0d reported beyond the %0d expected", ported, points));
      end else begin
        if (record_ports_point !== point_file[ported][41:40])
          fail($sformatf("point %0d: ports of point %0d, expected point %0d", ported, record_ports_point,
                         point_file[ported][41:40]));
        if (record_ports !== point_file[ported][39:0])
          fail($sformatf("point %0d: kept ports %h, expected %h", ported, record_ports, point_file[ported][39:0]));
        reported_ports[ported] = record_ports;
      end
      ported++;
    end
  end

  // point tokens: slots within the K+1 of the raw buffer, and distinct
  always @(posedge clk) begin
    if (rst === 1'b0 && token_valid === 1'b1) begin
      if (token_end) begin
        if (token_error !== 1'b0) fail($sformatf("report %0d closed with an error", token_seq));
        ends++;
      end else if (tokens >= points) begin
        fail($sformatf("point token %0d beyond the %0d expected", tokens, points));
      end else begin
        if (token_seq !== 16'(point_file[tokens][57:42]) || token_point !== point_file[tokens][41:40])
          fail($sformatf("point token %0d: report %0d point %0d, expected report %0d point %0d", tokens,
                         token_seq, token_point, point_file[tokens][57:42], point_file[tokens][41:40]));
        for (int j = 0; j < CANDIDATES; j++) begin
          if ($isunknown(token_slots[j]) || token_slots[j] >= 4'(SLOTS))
            fail($sformatf("point token %0d: candidate %0d in slot %0d, outside the %0d slots", tokens, j,
                           token_slots[j], SLOTS));
          for (int k = 0; k < j; k++) begin
            if (token_slots[j] === token_slots[k])
              fail($sformatf("point token %0d: candidates %0d and %0d share slot %0d", tokens, k, j,
                             token_slots[j]));
          end
        end
        reported_slots[tokens] = token_slots;
        tokens++;
      end
    end
  end

  // raw buffer read back as projection reads it, then released
  initial begin
    int point;
    int first;
    int port;
    raw_rd_en = '0;
    raw_rd_addr = '0;
    raw_release = '0;
    wait (rst === 1'b0);
    while (checked < points) begin
      @(negedge clk);
      if (checked < tokens) begin
        point = int'(point_file[checked][41:40]);
        first = int'(point_file[checked][73:58]);
        for (int j = 0; j < CANDIDATES; j++) begin
          for (int s = 0; s < 16; s++) begin
            raw_rd_en[point] = 1'b1;
            raw_rd_addr[point] = {reported_slots[checked][j], 4'(s)};
            @(negedge clk);
            raw_rd_en[point] = 1'b0;
            port = int'(reported_ports[checked][j]);
            if (raw_rd_data[point] !== beat_file[first + 16 * port + s][127:0])
              fail($sformatf("point token %0d: candidate %0d (port %0d) subband %0d from slot %0d reads %h, expected %h",
                             checked, j, port, s, reported_slots[checked][j], raw_rd_data[point],
                             beat_file[first + 16 * port + s][127:0]));
          end
        end
        raw_release[point] = 1'b1;
        @(negedge clk);
        raw_release[point] = 1'b0;
        checked++;
      end
    end
  end

  initial begin
    string folder;
    int limit_us;

    limit_us = 100;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %0d of %0d points checked after %0d us", checked, points, limit_us));
        finish_test();
      end
    join_none

    folder = "";
    if (!$value$plusargs("vectors=%s", folder)) begin
      fail("no +vectors=DIR given");
      finish_test();
    end
    size_file[0] = 'x;
    $readmemh({folder, "/sizes.hex"}, size_file);
    if ($isunknown(size_file[0])) begin
      fail({"cannot read ", folder, "/sizes.hex"});
      finish_test();
    end
    beats = size_file[0];
    reports = size_file[1];
    points = size_file[2];
    $readmemh({folder, "/beats.hex"}, beat_file, 0, beats - 1);
    $readmemh({folder, "/enables.hex"}, enable_file, 0, reports - 1);
    $readmemh({folder, "/points.hex"}, point_file, 0, points - 1);
    active = SETTINGS_DEFAULT;
    active.point_enable = enable_file[0];

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    wait (checked == points && ends == reports);
    repeat (10) @(negedge clk);
    if (ported != points) fail($sformatf("%0d points reported, expected %0d", ported, points));
    finish_test();
  end

endmodule
