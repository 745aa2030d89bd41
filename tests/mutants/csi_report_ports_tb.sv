`timescale 1ns / 1ps

module csi_report_ports_tb;

  localparam int CANDIDATES = 8;
  localparam int REPORT_LIMIT = 1024;
  localparam int CODE_LIMIT = 16384;
  localparam int WORD_LIMIT = 16384;

  logic clk = 1'b0;
  logic rst;

  logic                            ready;
  logic                            start;
  logic                            start_error;
  logic                            start_rank2;
  logic [15:0]                     start_seq;
  logic [3:0]                      start_mask;
  logic [31:0]                     start_score;
  logic [3:0][CANDIDATES-1:0]      start_ports;
  logic [3:0][CANDIDATES-1:0][4:0] start_port_numbers;
  logic [3:0][7:0]                 start_bases;
  logic [3:0]                      start_basis_offset;
  logic                            code_valid;
  logic [6:0]                      code_atom;
  logic [1:0][2:0]                 code_amplitude;
  logic [1:0][3:0]                 code_phase;
  logic                            finish;
  logic [7:0]                      finish_atoms;
  logic [1:0][6:0]                 finish_strongest;
  logic                            record_release;
  logic                            rpt_tvalid;
  logic                            rpt_tready;
  logic [63:0]                     rpt_tdata;
  logic                            rpt_tlast;
  logic [15:0]                     count_reports;
  logic [15:0]                     count_errors;

  csi_report #(
    .CANDIDATES(CANDIDATES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ready(ready),
    .start(start),
    .start_error(start_error),
    .start_rank2(start_rank2),
    .start_seq(start_seq),
    .start_mask(start_mask),
    .start_score(start_score),
    .start_ports(start_ports),
    .start_port_numbers(start_port_numbers),
    .start_bases(start_bases),
    .start_basis_offset(start_basis_offset),
    .code_valid(code_valid),
    .code_atom(code_atom),
    .code_amplitude(code_amplitude),
    .code_phase(code_phase),
    .finish(finish),
    .finish_atoms(finish_atoms),
    .finish_strongest(finish_strongest),
    .record_release(record_release),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .count_reports(count_reports),
    .count_errors(count_errors)
  );

  always #0.5 clk = ~clk;

  // vectors from report_vectors.py
  logic [367:0] report_file [REPORT_LIMIT];
  logic [23:0]  code_file [CODE_LIMIT];
  logic [64:0]  word_file [WORD_LIMIT];
  logic [31:0]  size_file [4];
  int reports;
  int codes;
  int words;
  int errors;

  int failures = 0;
  int received = 0;
  int unsigned sink_random = 32'h2545_f491;
  int unsigned source_random = 32'h9e37_79b9;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic finish_test();
    if (failures == 0)
      $display("MUTANT TEST PASS csi_report ports: %0d reports, %0d words", reports, received);
    else
      $display("MUTANT TEST FAIL csi_report ports: %0d error(s)", failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("error at %0t: %s", $realtime, message);
    if (failures >= 10) finish_test();
  endtask

  // report sink with random back-pressure, checked word by word
  initial begin
    rpt_tready = 1'b0;
    forever begin
      @(negedge clk);
      rpt_tready = (next_random(sink_random) % 4) != 0;
      if (rst === 1'b0 && rpt_tvalid === 1'b1 && rpt_tready) begin
        if (received >= words) begin
          fail($sformatf("word %0d beyond the %0d expected: %h", received, words, rpt_tdata));
        end else if ({rpt_tlast, rpt_tdata} !== word_file[received]) begin
          fail($sformatf("word %0d: got last %b data %h, expected last %b data %h", received,
                         rpt_tlast, rpt_tdata, word_file[received][64], word_file[received][63:0]));
        end
        received++;
      end
    end
  end

  task automatic idle_inputs();
    start = 1'b0;
    start_error = 1'b0;
    start_rank2 = 1'b0;
    start_seq = '0;
    start_mask = '0;
    start_score = '0;
    start_ports = '0;
    start_port_numbers = '0;
    start_bases = '0;
    start_basis_offset = '0;
    code_valid = 1'b0;
    code_atom = '0;
    code_amplitude = '0;
    code_phase = '0;
    finish = 1'b0;
    finish_atoms = '0;
    finish_strongest = '0;
  endtask

  // one report in the quantizer's order: start, codes in atom order, finish
  task automatic send_report(input logic [367:0] record);
    int code_first;
    int code_count;
    do @(negedge clk); while (!ready);
    start = 1'b1;
    start_error = record[0];
    start_rank2 = record[1];
    start_seq = record[17:2];
    start_mask = record[21:18];
    start_score = record[53:22];
    start_ports = record[85:54];
    start_port_numbers = record[245:86];
    start_bases = record[277:246];
    start_basis_offset = record[281:278];
    code_first = int'(record[319:304]);
    code_count = int'(record[335:320]);
    if (start_error) begin
      finish = 1'b1;
      finish_atoms = record[289:282];
      finish_strongest = record[303:290];
    end
    @(negedge clk);
    start = 1'b0;
    finish = 1'b0;
    if (start_error) return;

    for (int n = 0; n < code_count; n++) begin
      while (next_random(source_random) % 3 == 0) @(negedge clk);
      code_valid = 1'b1;
      code_atom = code_file[code_first + n][6:0];
      code_phase[0] = code_file[code_first + n][10:7];
      code_amplitude[0] = code_file[code_first + n][13:11];
      code_phase[1] = code_file[code_first + n][17:14];
      code_amplitude[1] = code_file[code_first + n][20:18];
      @(negedge clk);
      code_valid = 1'b0;
    end
    repeat (next_random(source_random) % 4) @(negedge clk);
    finish = 1'b1;
    finish_atoms = record[289:282];
    finish_strongest = record[303:290];
    @(negedge clk);
    finish = 1'b0;
  endtask

  initial begin
    string folder;
    int limit_us;

    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %0d of %0d words after %0d us", received, words, limit_us));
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
    reports = size_file[0];
    codes = size_file[1];
    words = size_file[2];
    errors = size_file[3];
    $readmemh({folder, "/reports.hex"}, report_file, 0, reports - 1);
    $readmemh({folder, "/codes.hex"}, code_file, 0, codes - 1);
    $readmemh({folder, "/words.hex"}, word_file, 0, words - 1);

    idle_inputs();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int r = 0; r < reports; r++) begin
      send_report(report_file[r]);
    end

    // drain, then the status counters
    while (received < words) @(negedge clk);
    repeat (20) @(negedge clk);
    if (rpt_tvalid !== 1'b0) fail("rpt_tvalid still high after the last word");
    if (count_reports !== 16'(reports))
      fail($sformatf("count_reports %0d, expected %0d", count_reports, reports));
    if (count_errors !== 16'(errors))
      fail($sformatf("count_errors %0d, expected %0d", count_errors, errors));
    finish_test();
  end

endmodule
