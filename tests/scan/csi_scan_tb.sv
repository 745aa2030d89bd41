`timescale 1ns/1ps

module csi_scan_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  int cycles;
  int out;
  string pattern_file;
  string out_file;

  csi_engine dut (
    .clk_core(clk),
    .clk_ctrl(clk),
    .rst_core_n(1'b1),
    .rst_ctrl_n(1'b1),
    .est_tvalid(1'b0),
    .est_tready(),
    .est_tdata('0),
    .est_tlast(1'b0),
    .rpt_tvalid(),
    .rpt_tready(1'b0),
    .rpt_tdata(),
    .rpt_tlast(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz on both clocks, in phase
  always #5 clk = ~clk;

  // one pattern word a cycle, applied and sampled at the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan bench needs +pattern=, +out= and +cycles=");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $fatal(1, "cannot write %s", out_file);
    end

    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(out, "%b\n", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $fclose(out);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
