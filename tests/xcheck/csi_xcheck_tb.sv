`timescale 1ns/1ps

module csi_xcheck_tb;

  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n;
  logic         rst_ctrl_n;
  logic         est_tvalid;
  logic         est_tready;
  logic [127:0] est_tdata;
  logic         est_tlast;
  logic         rpt_tvalid;
  logic         rpt_tready;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  int core_cycles;
  int unknown;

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
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // +period_ns gives the core clock's period (a grade's), +reset_core_cycles the resets' length in core
  // cycles; without them the core clock runs at 892 ps and the resets last 64.1 ns
  real half_ns = 0.446;
  int reset_core_cycles = 0;
  real period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = period_ns / 2.0;
    void'($value$plusargs("reset_core_cycles=%d", reset_core_cycles));
    forever #(half_ns) clk_core = ~clk_core;
  end
  always #2.0 clk_ctrl = ~clk_ctrl;

  // every flop starts unknown; only the reset may make the control outputs known
  initial begin
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    est_tvalid = 1'b0;
    est_tdata = '0;
    est_tlast = 1'b0;
    rpt_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (reset_core_cycles > 0) begin
      #(reset_core_cycles * 2.0 * half_ns);
      $display("both resets released after %0d core cycles of %0.3f ns, at %0.3f ns", reset_core_cycles,
               2.0 * half_ns, $realtime);
    end else begin
      #64.1;
    end
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    #400;

    // one register read and a short burst of beats
    reg_addr = 16'h0011;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_ctrl);
    reg_req = 1'b0;
    @(posedge clk_core);
    est_tvalid = 1'b1;
    repeat (64) @(posedge clk_core);
    est_tvalid = 1'b0;
    repeat (400) @(posedge clk_core);

    if (unknown != 0) begin
      $error("%0d cycles with an unknown control output", unknown);
    end else begin
      $display("XCHECK PASS after %0d core cycles", core_cycles);
    end
    $finish;
  end

  // checked from the edge after the synchronized reset has acted on both domains
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if ($realtime > 16.0) begin
      if ($isunknown({est_tready, rpt_tvalid, reg_ack, scan_out})) begin
        unknown <= unknown + 1;
        if (unknown < 5) begin
          $display("unknown control output at %0t: est_tready %b rpt_tvalid %b reg_ack %b", $realtime,
                   est_tready, rpt_tvalid, reg_ack);
        end
      end
      if (rpt_tvalid === 1'b1 && $isunknown({rpt_tlast, rpt_tdata})) begin
        unknown <= unknown + 1;
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown <= unknown + 1;
      end
    end
  end

endmodule
