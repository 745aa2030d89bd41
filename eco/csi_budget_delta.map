# clocks of the new registers, as leaves of these gates or ports
regs_clk clock pin:u_regs.u_gate.u_icg/GCLK
ctrl_clk clock pin:u_settings_sync.u_ctrl_gate.u_icg/GCLK
core_clk clock pin:u_settings_sync.u_core_gate.u_icg/GCLK
unit_clk clock pin:u_pursuit.u_gate.u_icg/GCLK
pursuit_clk clock port:clk_core
core_clk_root clock port:clk_core
records_clk clock pin:u_records.u_gate.u_icg/GCLK

# new registers under their names in the patched netlist
staged_budget[7:0] register u_regs.staged[{i+168}]$_DFFE_PP_
commit_budget[7:0] register u_settings_sync.commit_data[{i+168}]$_DFFE_PP_
active_budget[7:0] register u_settings_sync.active[{i+168}]$_DFFE_PP_
captured_budget[7:0] register u_ingest.captured[{i+168}]$_DFFE_PP_
record_budget[7:0] register u_records.settings[0][{i+168}]$_DFFE_PP_
record_budget[15:8] register u_records.settings[1][{i+160}]$_DFFE_PP_
record_budget[23:16] register u_records.settings[2][{i+152}]$_DFFE_PP_
record_budget[31:24] register u_records.settings[3][{i+144}]$_DFFE_PP_
budget_left[7:0] register u_pursuit.budget_left[{i}]$_DFFE_PP_
port_budget_short[3:0] register u_pursuit.g_point[{i}].u_point.port_budget_short$_DFF_P_
basis_budget_short[3:0] register u_pursuit.g_point[{i}].u_point.basis_budget_short$_DFF_P_

# resets
scan_mode port scan_mode
rst_ctrl_n port rst_ctrl_n
rst_core_n port rst_core_n
ctrl_stage2_n q u_ctrl_reset.stage2$_DFF_P_
core_stage2_n q u_core_reset.stage2$_DFF_P_

# register file and crossing
req_late_n q u_regs.req_late$_DFF_P_
reg_ack_n q u_regs.reg_ack$_DFF_P_
we_in_n q u_regs.we_in$_DFF_P_
addr_in_n[15:0] q u_regs.addr_in[{i}]$_DFF_P_
wdata_in_n[7:0] q u_regs.wdata_in[{i}]$_DFF_P_
commit_valid_n q u_regs.commit_valid$_DFF_P_
commit_busy_n q u_settings_sync.commit_busy$_DFFE_PP_
commit_held_n q u_regs.commit_held$_DFFE_PP_
commit_req_core_n q u_settings_sync.u_commit_req_sync.stage2$_DFF_P_
commit_ack_n q u_settings_sync.commit_ack$_DFF_P_
write_refused_base dnet u_regs.write_refused$_DFFE_PP_/D
write_refused_d dpin u_regs.write_refused$_DFFE_PP_/D
rdata_base[7:0] dnet u_regs.reg_rdata[{i}]$_DFFE_PP_/D
rdata_d[7:0] dpin u_regs.reg_rdata[{i}]$_DFFE_PP_/D

# ingest and records
est_tvalid port est_tvalid
tready_n q u_ingest.tready_q$_DFF_P_
port_first_n q u_ingest.port_first$_DFF_P_
skid_count_n[1:0] q u_ingest.skid_count[{i}]$_DFF_P_
report_open_n q u_ingest.report_open$_DFFE_PP_
dropping_n q u_ingest.dropping$_DFFE_PP_
stage_valid_n q u_ingest.stage_valid$_DFF_P_
stage_end_n q u_ingest.stage_end$_DFFE_PP_
rank_valid_n q u_ingest.rank_valid$_DFF_P_
rank_end_n q u_ingest.rank_end$_DFFE_PP_
final_end_n q u_ingest.final_end$_DFF_P_
record_seq_n[1:0] q u_ingest.record_seq[{i}]$_DFFE_PP_
record_busy_n[3:0] q u_records.busy[{i}]$_DFFE_PP_
open_entry_n[1:0] q u_records.open_entry[{i}]$_DFFE_PP_

# pursuit
stage_p2_n q u_pursuit.stage_p2$_DFF_P_
stage_p4_n q u_pursuit.stage_p4$_DFF_P_
stage_p6_n q u_pursuit.stage_p6$_DFF_P_
report_seq_n[1:0] q u_pursuit.report_seq[{i}]$_DFFE_PP_
won_n[3:0] q u_pursuit.g_point[{i}].u_point.won$_DFFE_PP_
basis_word_n[3:0] q u_pursuit.g_point[{i}].u_point.cand_word[4]$_DFF_P_
port_count_n[3:0] q u_pursuit.g_point[0].u_point.port_count[{i}]$_DFF_P_
port_count_n[7:4] q u_pursuit.g_point[1].u_point.port_count[{i-4}]$_DFF_P_
port_count_n[11:8] q u_pursuit.g_point[2].u_point.port_count[{i-8}]$_DFF_P_
port_count_n[15:12] q u_pursuit.g_point[3].u_point.port_count[{i-12}]$_DFF_P_
basis_count_n[2:0] q u_pursuit.g_point[0].u_point.basis_count[{i}]$_DFF_P_
basis_count_n[5:3] q u_pursuit.g_point[1].u_point.basis_count[{i-3}]$_DFF_P_
basis_count_n[8:6] q u_pursuit.g_point[2].u_point.basis_count[{i-6}]$_DFF_P_
basis_count_n[11:9] q u_pursuit.g_point[3].u_point.basis_count[{i-9}]$_DFF_P_
state_enable_base[3:0] dnet u_pursuit.g_point[{i}].u_point.u_state_gate.u_icg/ENA
state_enable[3:0] dpin u_pursuit.g_point[{i}].u_point.u_state_gate.u_icg/ENA
portable_mask[3:0] mask u_pursuit.g_point[{i}].u_point.portable$_DFF_P_/D
basisable_mask[3:0] mask u_pursuit.g_point[{i}].u_point.basisable$_DFF_P_/D
