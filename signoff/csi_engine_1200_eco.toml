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
except = ["u_regs.staged*", "u_settings_sync.commit_data*", "u_settings_sync.active*", "u_ingest.captured*",
          "u_records.settings*", "u_pursuit.budget_left*", "u_pursuit.g_point*.u_point.*_budget_short*"]
reason = "the 80 registers of the budget are new sinks on existing leaves of their units' clocks; no clock cell is added or moved"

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
