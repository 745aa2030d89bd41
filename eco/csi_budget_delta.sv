module csi_budget_delta (
  input  logic             regs_clk,
  input  logic             ctrl_clk,
  input  logic             core_clk,
  input  logic             unit_clk,
  input  logic             pursuit_clk,
  input  logic             core_clk_root,
  input  logic             records_clk,
  input  logic             scan_mode,
  input  logic             rst_ctrl_n,
  input  logic             rst_core_n,
  input  logic             ctrl_stage2_n,
  input  logic             core_stage2_n,
  input  logic             req_late_n,
  input  logic             reg_ack_n,
  input  logic             we_in_n,
  input  logic [15:0]      addr_in_n,
  input  logic [7:0]       wdata_in_n,
  input  logic             commit_valid_n,
  input  logic             commit_busy_n,
  input  logic             commit_held_n,
  input  logic             commit_req_core_n,
  input  logic             commit_ack_n,
  input  logic             write_refused_base,
  input  logic [7:0]       rdata_base,
  output logic             write_refused_d,
  output logic [7:0]       rdata_d,
  input  logic             est_tvalid,
  input  logic             tready_n,
  input  logic             port_first_n,
  input  logic [1:0]       skid_count_n,
  input  logic             report_open_n,
  input  logic             dropping_n,
  input  logic             stage_valid_n,
  input  logic             stage_end_n,
  input  logic             rank_valid_n,
  input  logic             rank_end_n,
  input  logic             final_end_n,
  input  logic [1:0]       record_seq_n,
  input  logic [3:0]       record_busy_n,
  input  logic [1:0]       open_entry_n,
  input  logic             stage_p2_n,
  input  logic             stage_p4_n,
  input  logic             stage_p6_n,
  input  logic [1:0]       report_seq_n,
  input  logic [3:0]       won_n,
  input  logic [3:0]       basis_word_n,
  input  logic [3:0][3:0]  port_count_n,
  input  logic [3:0][2:0]  basis_count_n,
  input  logic [3:0]       state_enable_base,
  output logic [3:0]       state_enable,
  output logic [3:0]       portable_mask,
  output logic [3:0]       basisable_mask
);

  logic       rst_ctrl;
  logic       rst_core;
  logic       access;
  logic       busy;
  logic       budget_row;
  logic [7:0] staged_budget;
  logic [7:0] commit_budget;
  logic [7:0] active_budget;
  logic [7:0] budget_left;
  logic [3:0] port_budget_short;
  logic [3:0] basis_budget_short;

  assign rst_ctrl = scan_mode ? ~rst_ctrl_n : ~ctrl_stage2_n;
  assign rst_core = scan_mode ? ~rst_core_n : ~core_stage2_n;

  // register file: BUDGET joins the staged set
  assign access = ~req_late_n & reg_ack_n;
  assign busy = ~commit_valid_n | ~commit_busy_n | ~commit_held_n;
  assign budget_row = ~addr_in_n == 16'h0012;

  always_ff @(posedge regs_clk) begin
    if (rst_ctrl) begin
      staged_budget <= 8'hff;
    end else if (access & ~we_in_n & budget_row & ~busy) begin
      staged_budget <= ~wdata_in_n;
    end
  end

  assign write_refused_d = write_refused_base | (~rst_ctrl & access & ~we_in_n & budget_row & busy);
  assign rdata_d = rdata_base | ({8{~rst_ctrl & access & we_in_n & budget_row}} & staged_budget);

  // crossing: transfer register on the control side, active set on the core side
  always_ff @(posedge ctrl_clk) begin
    if (~commit_valid_n & ~rst_ctrl) begin
      commit_budget <= staged_budget;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      active_budget <= 8'hff;
    end else if (~commit_req_core_n & commit_ack_n) begin
      active_budget <= commit_budget;
    end
  end

  // ingest takes the active budget with a report's first beat, and opens its record entry later
  logic [7:0]      captured_budget;
  logic [3:0][7:0] record_budget;
  logic            record_open;

  always_ff @(posedge core_clk_root) begin
    if (est_tvalid & ~tready_n & core_stage2_n & ~port_first_n) begin
      captured_budget <= active_budget;
    end
  end

  assign record_open = (skid_count_n != 2'b11) & report_open_n & dropping_n & record_busy_n[~open_entry_n]
                     & ~(~stage_valid_n & ~stage_end_n) & ~(~rank_valid_n & ~rank_end_n) & final_end_n;

  always_ff @(posedge records_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (record_open & (~record_seq_n == 2'(k))) begin
        record_budget[k] <= captured_budget;
      end
    end
  end

  // pursuit: budget left to the subset, taken from the report's record at its first pick
  // The flops give inverted outputs, so their values are taken at their own widths before any sum, where
  // an inversion would be widened first.
  logic [7:0]      run_budget;
  logic [3:0]      atom_step;
  logic            counts_zero;
  logic [3:0]      won;
  logic [3:0]      basis_word;
  logic [3:0][3:0] port_count;
  logic [3:0][2:0] basis_count;

  always_comb begin
    won = ~won_n;
    basis_word = ~basis_word_n;
    port_count = ~port_count_n;
    basis_count = ~basis_count_n;
    run_budget = record_budget[~report_seq_n];
    atom_step = '0;
    counts_zero = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (won[q]) begin
        atom_step = atom_step | (basis_word[q] ? port_count[q] : {1'b0, basis_count[q]});
      end
      counts_zero = counts_zero & (port_count[q] == 4'd0) & (basis_count[q] == 3'd0);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (~stage_p2_n & counts_zero) begin
      budget_left <= run_budget;
    end else if (~stage_p4_n) begin
      budget_left <= budget_left - {4'd0, atom_step};
    end
  end

  logic [3:0][2:0] basis_count_after;
  logic [3:0][3:0] port_count_after;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      basis_count_after[q] = basis_count[q] + {2'd0, won[q] & basis_word[q]};
      port_count_after[q] = port_count[q] + {3'd0, won[q] & ~basis_word[q]};
    end
  end

  always_ff @(posedge pursuit_clk) begin
    for (int q = 0; q < 4; q++) begin
      port_budget_short[q] <= {5'd0, basis_count_after[q]} > budget_left;
      basis_budget_short[q] <= {4'd0, port_count_after[q]} > budget_left;
    end
  end

  // every point of the subset takes the budget flags in P6; the layout folds each mask into the last gate
  // ahead of its eligibility flop
  assign state_enable = state_enable_base | {4{~stage_p6_n}};
  assign portable_mask = port_budget_short & {4{~stage_p6_n}};
  assign basisable_mask = basis_budget_short & {4{~stage_p6_n}};

endmodule
