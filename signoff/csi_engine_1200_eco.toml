# the ECO revision of the 1,200 MHz grade: the same patch by the same stage on that grade's base layout
include = ["signoff/csi_engine_1200.limits.toml", "signoff/csi_engine.power.toml"]
design = "build/eco_1200/design.json"
patience = 3

[vars]
base = "build/csi_engine_1200"
build = "build/eco_1200/csi_engine"

[files]
synth = "build/eco_1200/ref/synth/csi_engine.v"
def = "$build/final/csi_engine.def"
gds = "$build/final/csi_engine.gds"

[frozen]
start = "$base/final/csi_engine.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_regs.staged[168]$_DFFE_PP_", "u_regs.staged[169]$_DFFE_PP_", "u_regs.staged[170]$_DFFE_PP_", "u_regs.staged[171]$_DFFE_PP_",
    "u_regs.staged[172]$_DFFE_PP_", "u_regs.staged[173]$_DFFE_PP_", "u_regs.staged[174]$_DFFE_PP_", "u_regs.staged[175]$_DFFE_PP_",
    "u_settings_sync.commit_data[168]$_DFFE_PP_", "u_settings_sync.commit_data[169]$_DFFE_PP_", "u_settings_sync.commit_data[170]$_DFFE_PP_", "u_settings_sync.commit_data[171]$_DFFE_PP_",
    "u_settings_sync.commit_data[172]$_DFFE_PP_", "u_settings_sync.commit_data[173]$_DFFE_PP_", "u_settings_sync.commit_data[174]$_DFFE_PP_", "u_settings_sync.commit_data[175]$_DFFE_PP_",
    "u_settings_sync.active[168]$_DFFE_PP_", "u_settings_sync.active[169]$_DFFE_PP_", "u_settings_sync.active[170]$_DFFE_PP_", "u_settings_sync.active[171]$_DFFE_PP_",
    "u_settings_sync.active[172]$_DFFE_PP_", "u_settings_sync.active[173]$_DFFE_PP_", "u_settings_sync.active[174]$_DFFE_PP_", "u_settings_sync.active[175]$_DFFE_PP_",
    "u_ingest.captured[168]$_DFFE_PP_", "u_ingest.captured[169]$_DFFE_PP_", "u_ingest.captured[170]$_DFFE_PP_", "u_ingest.captured[171]$_DFFE_PP_",
    "u_ingest.captured[172]$_DFFE_PP_", "u_ingest.captured[173]$_DFFE_PP_", "u_ingest.captured[174]$_DFFE_PP_", "u_ingest.captured[175]$_DFFE_PP_",
    "u_records.settings[0][168]$_DFFE_PP_", "u_records.settings[0][169]$_DFFE_PP_", "u_records.settings[0][170]$_DFFE_PP_", "u_records.settings[0][171]$_DFFE_PP_",
    "u_records.settings[0][172]$_DFFE_PP_", "u_records.settings[0][173]$_DFFE_PP_", "u_records.settings[0][174]$_DFFE_PP_", "u_records.settings[0][175]$_DFFE_PP_",
    "u_records.settings[1][168]$_DFFE_PP_", "u_records.settings[1][169]$_DFFE_PP_", "u_records.settings[1][170]$_DFFE_PP_", "u_records.settings[1][171]$_DFFE_PP_",
    "u_records.settings[1][172]$_DFFE_PP_", "u_records.settings[1][173]$_DFFE_PP_", "u_records.settings[1][174]$_DFFE_PP_", "u_records.settings[1][175]$_DFFE_PP_",
    "u_records.settings[2][168]$_DFFE_PP_", "u_records.settings[2][169]$_DFFE_PP_", "u_records.settings[2][170]$_DFFE_PP_", "u_records.settings[2][171]$_DFFE_PP_",
    "u_records.settings[2][172]$_DFFE_PP_", "u_records.settings[2][173]$_DFFE_PP_", "u_records.settings[2][174]$_DFFE_PP_", "u_records.settings[2][175]$_DFFE_PP_",
    "u_records.settings[3][168]$_DFFE_PP_", "u_records.settings[3][169]$_DFFE_PP_", "u_records.settings[3][170]$_DFFE_PP_", "u_records.settings[3][171]$_DFFE_PP_",
    "u_records.settings[3][172]$_DFFE_PP_", "u_records.settings[3][173]$_DFFE_PP_", "u_records.settings[3][174]$_DFFE_PP_", "u_records.settings[3][175]$_DFFE_PP_",
    "u_pursuit.budget_left[0]$_DFFE_PP_", "u_pursuit.budget_left[1]$_DFFE_PP_", "u_pursuit.budget_left[2]$_DFFE_PP_", "u_pursuit.budget_left[3]$_DFFE_PP_",
    "u_pursuit.budget_left[4]$_DFFE_PP_", "u_pursuit.budget_left[5]$_DFFE_PP_", "u_pursuit.budget_left[6]$_DFFE_PP_", "u_pursuit.budget_left[7]$_DFFE_PP_",
    "u_pursuit.g_point[0].u_point.port_budget_short$_DFF_P_", "u_pursuit.g_point[0].u_point.basis_budget_short$_DFF_P_", "u_pursuit.g_point[1].u_point.port_budget_short$_DFF_P_", "u_pursuit.g_point[1].u_point.basis_budget_short$_DFF_P_",
    "u_pursuit.g_point[2].u_point.port_budget_short$_DFF_P_", "u_pursuit.g_point[2].u_point.basis_budget_short$_DFF_P_", "u_pursuit.g_point[3].u_point.port_budget_short$_DFF_P_", "u_pursuit.g_point[3].u_point.basis_budget_short$_DFF_P_"
]
reason = "exactly the 80 new registers of the budget (bits 175:168 of each copy of the settings, budget_left and the eight budget flags), which are new sinks on existing leaves of their units' clocks; no clock cell is added or moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 400

[[extra_bench]]
top = "csi_engine_tb"
files = ["build/eco_1200/src/tb/csi_engine_tb.sv"]
plusargs = ["+test=stall +seed=2 +phase_ps=2711", "+test=churn +seed=3", "+test=score +seed=4 +phase_ps=3203",
            "+test=points +seed=5", "+test=malformed +phase_ps=1999", "+test=reset_ctrl +race=1 +seed=7 +phase_ps=2203"]

[[mode]]
name = "func"
sdc = ["constraints/csi_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_engine_1200_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement, and the ECO's flops join those chains"

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 20 bits, so bits 31 to 20 of a write are never stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.commit_req", "u_settings_sync.commit_ack", "u_settings_sync.status_req", "u_settings_sync.status_ack"]
reason = "four-phase request and acknowledge of the settings and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.commit_data"]
to = ["u_settings_sync.active"]
reason = "the staged settings, the budget with them, are held in a transfer register while the request is up, and the core loads them only on a synchronized request that it has seen rise"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.status_data"]
to = ["u_settings_sync.ctrl_count_reports", "u_settings_sync.ctrl_count_errors"]
reason = "the counters are held in a transfer register while the request is up, and the control side loads them only on a synchronized request that it has seen rise"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset port is asynchronous and enters only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
to = ["u_ctrl_reset.stage1"]
modes = ["func"]
reason = "the control reset port is asynchronous and enters only through its two-flop synchronizer"
