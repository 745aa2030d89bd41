module csi_engine #(
  parameter int CANDIDATES = 8
) (
  input  logic clk_core,
  input  logic clk_ctrl,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic est_tvalid,
  output logic est_tready,
  input  logic [127:0] est_tdata,
  input  logic est_tlast,
  output logic rpt_tvalid,
  input  logic rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic rpt_tlast,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  import csi_pkg::*;

  logic rst_core;
  logic rst_core_sync;
  logic rst_ctrl;

  // settings
  logic commit_valid;
  logic commit_busy;
  settings_t staged;
  settings_t active;
  logic [15:0] ctrl_count_reports;
  logic [15:0] ctrl_count_errors;
  logic [15:0] count_reports;
  logic [15:0] count_errors;

  // record queue
  logic record_free;
  logic record_open;
  logic [15:0] record_seq;
  settings_t record_settings;
  logic record_ports_valid;
  logic [1:0] record_ports_point;
  logic [CANDIDATES-1:0][4:0] record_ports;
  logic record_release;
  logic record_error;

  // ingest to projection
  logic token_valid;
  logic token_ready;
  logic token_end;
  logic token_error;
  logic [1:0] token_point;
  logic token_first;
  logic [15:0] token_seq;
  logic [CANDIDATES-1:0][3:0] token_slots;
  logic [3:0] token_basis_offset;
  logic [3:0] raw_rd_en;
  logic [3:0][7:0] raw_rd_addr;
  logic [3:0][127:0] raw_rd_data;
  logic [3:0] raw_release;

  // coefficient store
  logic [3:0][3:0] coef_wr_en;
  logic [3:0][3:0][7:0] coef_wr_addr;
  logic [3:0][3:0][63:0] coef_wr_data;
  logic coef_rd_req;
  logic [1:0] coef_rd_point;
  logic [7:0] coef_rd_addr;
  logic coef_rd_grant;
  logic [3:0][63:0] coef_rd_data;
  logic coef_release;
  logic e_rd_req;
  logic [1:0] e_rd_point;
  logic [7:0] e_rd_addr;
  logic e_rd_grant;
  logic [3:0][63:0] e_rd_data;

  // projection to energy
  logic done_valid;
  logic done_ready;
  logic done_end;
  logic done_error;
  logic [1:0] done_point;
  logic done_first;
  logic [15:0] done_seq;
  logic [3:0] done_scale_shift;

  // energy to pursuit
  logic start_valid;
  logic start_ready;
  logic start_error;
  logic start_half;
  logic [15:0] start_seq;
  logic [3:0] start_point_enable;
  logic [3:0] start_port_limit;
  logic [2:0] start_basis_limit;
  logic [19:0] start_penalty;
  logic [3:0] store_rd_en;
  logic [3:0][5:0] store_rd_addr;
  logic [3:0][255:0] store_rd_data;
  logic energy_release;

  // pursuit to quantizer
  logic handoff_valid;
  logic handoff_release;
  logic handoff_error;
  logic handoff_half;
  logic [15:0] handoff_seq;
  logic [3:0] handoff_mask;
  logic [31:0] handoff_score;
  logic [3:0][CANDIDATES-1:0] handoff_ports;
  logic [3:0][7:0] handoff_bases;
  logic rec_rank2;
  logic [7:0][15:0] rec_weight;
  logic [3:0] rec_scale_shift;
  logic [3:0] rec_basis_offset;
  logic [3:0][CANDIDATES-1:0][4:0] rec_ports;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  csi_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst(rst_core),
    .rst_sync(rst_core_sync)
  );

  csi_reset_sync u_ctrl_reset (
    .clk(clk_ctrl),
    .rst_n(rst_ctrl_n),
    .scan_mode(scan_mode),
    .rst(rst_ctrl),
    .rst_sync()
  );

  // registers and settings
  csi_regs u_regs (
    .clk(clk_ctrl),
    .rst(rst_ctrl),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .commit_valid(commit_valid),
    .staged(staged),
    .commit_busy(commit_busy),
    .count_reports(ctrl_count_reports),
    .count_errors(ctrl_count_errors)
  );

  csi_settings_sync u_settings_sync (
    .clk_ctrl(clk_ctrl),
    .rst_ctrl(rst_ctrl),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .commit_valid(commit_valid),
    .staged(staged),
    .commit_busy(commit_busy),
    .ctrl_count_reports(ctrl_count_reports),
    .ctrl_count_errors(ctrl_count_errors),
    .active(active),
    .core_count_reports(count_reports),
    .core_count_errors(count_errors)
  );

  // report records
  csi_record_queue #(
    .CANDIDATES(CANDIDATES)
  ) u_records (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .record_open(record_open),
    .record_entry(record_seq[1:0]),
    .record_settings(record_settings),
    .record_free(record_free),
    .record_ports_valid(record_ports_valid),
    .record_ports_point(record_ports_point),
    .record_ports(record_ports),
    .error_valid(token_valid & token_ready & token_end),
    .error_entry(token_seq[1:0]),
    .error_flag(token_error),
    .record_release(record_release),
    .token_entry(token_seq[1:0]),
    .token_basis_offset(token_basis_offset),
    .done_entry(done_seq[1:0]),
    .done_scale_shift(done_scale_shift),
    .start_entry(start_seq[1:0]),
    .start_point_enable(start_point_enable),
    .start_port_limit(start_port_limit),
    .start_basis_limit(start_basis_limit),
    .start_penalty(start_penalty),
    .handoff_entry(handoff_seq[1:0]),
    .handoff_rank2(rec_rank2),
    .handoff_weight(rec_weight),
    .handoff_scale_shift(rec_scale_shift),
    .handoff_basis_offset(rec_basis_offset),
    .handoff_ports(rec_ports),
    .handoff_error(record_error)
  );

  // datapath
  csi_ingest #(
    .CANDIDATES(CANDIDATES)
  ) u_ingest (
    .clk(clk_core),
    .rst(rst_core),
    .rst_sync(rst_core_sync),
    .scan_en(scan_en),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tdata(est_tdata),
    .est_tlast(est_tlast),
    .active(active),
    .record_free(record_free),
    .record_open(record_open),
    .record_seq(record_seq),
    .record_settings(record_settings),
    .record_ports_valid(record_ports_valid),
    .record_ports_point(record_ports_point),
    .record_ports(record_ports),
    .token_valid(token_valid),
    .token_ready(token_ready),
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

  csi_projection #(
    .CANDIDATES(CANDIDATES)
  ) u_projection (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_end(token_end),
    .token_error(token_error),
    .token_point(token_point),
    .token_first(token_first),
    .token_seq(token_seq),
    .token_slots(token_slots),
    .rec_basis_offset(token_basis_offset),
    .raw_rd_en(raw_rd_en),
    .raw_rd_addr(raw_rd_addr),
    .raw_rd_data(raw_rd_data),
    .raw_release(raw_release),
    .coef_release(coef_release),
    .coef_wr_en(coef_wr_en),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_end(done_end),
    .done_error(done_error),
    .done_point(done_point),
    .done_first(done_first),
    .done_seq(done_seq)
  );

  csi_coef_store u_coef_store (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .wr_en(coef_wr_en),
    .wr_addr(coef_wr_addr),
    .wr_data(coef_wr_data),
    .q_rd_req(coef_rd_req),
    .q_rd_point(coef_rd_point),
    .q_rd_addr(coef_rd_addr),
    .q_rd_grant(coef_rd_grant),
    .q_rd_data(coef_rd_data),
    .e_rd_req(e_rd_req),
    .e_rd_point(e_rd_point),
    .e_rd_addr(e_rd_addr),
    .e_rd_grant(e_rd_grant),
    .e_rd_data(e_rd_data)
  );

  csi_energy #(
    .CANDIDATES(CANDIDATES)
  ) u_energy (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_end(done_end),
    .done_error(done_error),
    .done_point(done_point),
    .done_first(done_first),
    .done_seq(done_seq),
    .rec_scale_shift(done_scale_shift),
    .e_rd_req(e_rd_req),
    .e_rd_point(e_rd_point),
    .e_rd_addr(e_rd_addr),
    .e_rd_grant(e_rd_grant),
    .e_rd_data(e_rd_data),
    .energy_release(energy_release),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_error(start_error),
    .start_half(start_half),
    .start_seq(start_seq),
    .store_rd_en(store_rd_en),
    .store_rd_addr(store_rd_addr),
    .store_rd_data(store_rd_data)
  );

  csi_pursuit #(
    .CANDIDATES(CANDIDATES)
  ) u_pursuit (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_error(start_error),
    .start_half(start_half),
    .start_seq(start_seq),
    .start_point_enable(start_point_enable),
    .start_port_limit(start_port_limit),
    .start_basis_limit(start_basis_limit),
    .start_penalty(start_penalty),
    .store_rd_en(store_rd_en),
    .store_rd_addr(store_rd_addr),
    .store_rd_data(store_rd_data),
    .energy_release(energy_release),
    .handoff_valid(handoff_valid),
    .handoff_release(handoff_release),
    .handoff_error(handoff_error),
    .handoff_half(handoff_half),
    .handoff_seq(handoff_seq),
    .handoff_mask(handoff_mask),
    .handoff_score(handoff_score),
    .handoff_ports(handoff_ports),
    .handoff_bases(handoff_bases)
  );

  csi_quantizer #(
    .CANDIDATES(CANDIDATES)
  ) u_quantizer (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .handoff_valid(handoff_valid),
    .handoff_release(handoff_release),
    .handoff_error(handoff_error),
    .handoff_half(handoff_half),
    .handoff_seq(handoff_seq),
    .handoff_mask(handoff_mask),
    .handoff_score(handoff_score),
    .handoff_ports(handoff_ports),
    .handoff_bases(handoff_bases),
    .rec_rank2(rec_rank2),
    .rec_weight(rec_weight),
    .rec_scale_shift(rec_scale_shift),
    .rec_basis_offset(rec_basis_offset),
    .rec_ports(rec_ports),
    .coef_rd_req(coef_rd_req),
    .coef_rd_point(coef_rd_point),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_grant(coef_rd_grant),
    .coef_rd_data(coef_rd_data),
    .coef_release(coef_release),
    .record_release(record_release),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .count_reports(count_reports),
    .count_errors(count_errors)
  );

  // the error flag travels with the report through every unit and must match its record
  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) handoff_valid |-> handoff_error == record_error);

endmodule
