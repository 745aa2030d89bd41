# the 1,200 MHz grade of the base revision: release 1.0's RTL, outline and pins, with the core clock at 833.333 ps
include = ["signoff/csi_engine_1200.limits.toml", "signoff/csi_engine.power.toml"]
# design.json at the grade's period (make grade-design GRADE=1200)
design = "build/design_1200.json"
patience = 3

[vars]
build = "build/csi_engine_1200"
# the 1,120 MHz grade's base layout, whose outline and pins this grade keeps (make grade-reference)
reference = "build/csi_engine"

[files]
synth = "$build/synth/csi_engine.v"
def = "$build/final/csi_engine.def"
gds = "$build/final/csi_engine.gds"

[frozen]
start = "$reference/final/csi_engine.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade takes the place of the 1,120 MHz grade on the chip, so its die, core and every pin stay release 1.0's"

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
reason = "scan flops are swapped in and chains stitched after placement"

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
reason = "the staged settings are held in a transfer register while the request is up, and the core loads them only on a synchronized request that it has seen rise"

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

[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "make xcheck"
says = "unknown control output"
