module csi_settings_sync (
  input  logic               clk_ctrl,
  input  logic               rst_ctrl,
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic               scan_en,
  input  logic               commit_valid,
  input  csi_pkg::settings_t staged,
  output logic               commit_busy,
  output logic [15:0]        ctrl_count_reports,
  output logic [15:0]        ctrl_count_errors,
  output csi_pkg::settings_t active,
  input  logic [15:0]        core_count_reports,
  input  logic [15:0]        core_count_errors
);

  import csi_pkg::*;

  logic        ctrl_enable;
  logic        ctrl_gated_clk;
  logic        core_enable;
  logic        core_gated_clk;
  settings_t   commit_data;
  logic        commit_req;
  logic        commit_req_core;
  logic        commit_ack;
  logic        commit_ack_ctrl;
  logic        commit_take;
  logic [31:0] status_data;
  logic        status_req;
  logic        status_req_ctrl;
  logic        status_ack;
  logic        status_ack_core;
  logic        status_load;
  logic        status_take;

  // clock gates
  assign ctrl_enable = rst_ctrl | commit_valid | commit_busy | status_take;
  assign core_enable = rst_core | commit_take | status_load;

  csi_clock_gate u_ctrl_gate (
    .clk(clk_ctrl),
    .enable(ctrl_enable),
    .scan_en(scan_en),
    .gated_clk(ctrl_gated_clk)
  );

  csi_clock_gate u_core_gate (
    .clk(clk_core),
    .enable(core_enable),
    .scan_en(scan_en),
    .gated_clk(core_gated_clk)
  );

  // commit request, control side
  // commit_data has no reset and loads only at commit_valid outside a reset, which never comes while a
  // request is up, so a control reset drops only the request and a core that has seen it rise still takes
  // the whole set
  always_ff @(posedge ctrl_gated_clk) begin
    if (commit_valid & ~rst_ctrl) begin
      commit_data <= staged;
    end
  end

  // a request raised soon after a control reset is seen as a rise only if the core saw the old one fall,
  // which the minimum reset of 16 clk_ctrl cycles leaves ample time for
  always_ff @(posedge ctrl_gated_clk) begin
    if (rst_ctrl) begin
      commit_req <= 1'b0;
      commit_busy <= 1'b0;
    end else begin
      if (commit_valid) begin
        commit_req <= 1'b1;
      end else if (commit_ack_ctrl) begin
        commit_req <= 1'b0;
      end

      if (commit_valid) begin
        commit_busy <= 1'b1;
      end else if (~commit_req & ~commit_ack_ctrl) begin
        commit_busy <= 1'b0;
      end
    end
  end

  csi_sync #(
    .WIDTH(1)
  ) u_commit_ack_sync (
    .clk(clk_ctrl),
    .rst(rst_ctrl),
    .d(commit_ack),
    .q(commit_ack_ctrl)
  );

  // commit request, core side
  // take the set only on a rise of the synchronized request; after a core reset commit_ack is 0, so a
  // request still up is taken again whole and one already dropped is not taken at all
  csi_sync #(
    .WIDTH(1)
  ) u_commit_req_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(commit_req),
    .q(commit_req_core)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req_core;
    end
  end

  assign commit_take = commit_req_core & ~commit_ack;

  always_ff @(posedge core_gated_clk) begin
    if (rst_core) begin
      active <= SETTINGS_DEFAULT;
    end else if (commit_take) begin
      active <= commit_data;
    end
  end

  // status request, core side
  // the counters are copied only when the previous transfer is idle, never in reset, and held while the
  // request is up; the acknowledge reads 0 for two cycles after a core reset, which is safe only because
  // the control side has seen the request fall during the reset
  csi_sync #(
    .WIDTH(1)
  ) u_status_ack_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign status_load = ~rst_core & ~status_req & ~status_ack_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (status_load) begin
      status_data <= {core_count_errors, core_count_reports};
    end
  end

  // status request, control side
  // as for the commit, only a seen rise is taken, so a request left up across a reset is taken once
  csi_sync #(
    .WIDTH(1)
  ) u_status_req_sync (
    .clk(clk_ctrl),
    .rst(rst_ctrl),
    .d(status_req),
    .q(status_req_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_ctrl;
    end
  end

  assign status_take = status_req_ctrl & ~status_ack;

  always_ff @(posedge ctrl_gated_clk) begin
    if (rst_ctrl) begin
      ctrl_count_reports <= '0;
      ctrl_count_errors <= '0;
    end else if (status_take) begin
      ctrl_count_reports <= status_data[15:0];
      ctrl_count_errors <= status_data[31:16];
    end
  end

endmodule
