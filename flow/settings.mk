DESIGN = csi_engine
# the grade: 1120, release 1.0's 1,120 MHz grade and the default, or 1200; flow/grade_<grade>.mk holds what
# differs between them
GRADE = 1120
GRADES = 1120 1200
CANDIDATES := $(shell sed -n 's/.*parameter int CANDIDATES = \([0-9]*\).*/\1/p' rtl/csi_engine.sv)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
THREADS = 8
CPUS = 0-7

# synthesis
SYNTH_EFFORT = medium
SLVT_LIMIT = 0.32
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL* ICG*
DONT_USE_EXCEPT = HB*xp67_ASAP7*

# floorplan
FP_UTILIZATION = 0.62
FP_UTILIZATION_MAX = 0.75
FP_ASPECT = 2.0
# a core size that stands for the one derived from the utilization, for a grade that keeps an outline
FP_CORE_SIZE =
FP_DIE_MARGIN = 2.16
FP_GRID_X = 0.432
FP_GRID_Y = 2.16
KEEPOUT_SIZE = 30 24
KEEPOUT_CENTER = 0.60 0.50
RAW_WEST_MARGIN = 2.16
RAW_CHANNEL = 6.48
RAW_STACK_GAP = 2.16
COEF_BAND = 0.13 0.58
ENERGY_BAND = 0.55 0.75
ENERGY_GAP = 4.32
ENERGY_CHANNEL = 10.8
MACRO_HALO = 1.08
MACRO_PIN_CLEARANCE = 1.5
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 5.4
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
# every pin where release 1.0's base layout has it (scripts/pin_places.py read that layout's DEF), so that
# a layout of changed logic keeps the integration's pins; empty: the pin placer places them by interface
PIN_PLACES = flow/pins_release_1.0.tsv

# power grid
PDN_STRAP_PITCH_M5 = 2.16
PDN_STRAP_PITCH_M6 = 4.32
PDN_STRAP_PITCH_M7 = 5.4
PDN_STRAP_WIDTH_M6 = 0.576
PDN_STRAP_WIDTH_M7 = 0.544
PDN_GRID_PITCH = 20.0

# placement
PLACE_DENSITY = 0.72
SCAN_CHAINS = 32
SCAN_CTRL_CHAIN = 31

# clock tree
CTS_MAX_SKEW = 30
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# registers whose outputs the ECO's patch loads, each given a buffer for those loads after the tree
# (flow/patch_loads.tcl), and that buffer's cell
PATCH_LOAD_FLOPS =
PATCH_LOAD_BUFFER = BUFx3_ASAP7_75t_R
HOLD_MARGIN = 6
SETUP_MARGIN = 0
SLEW_MARGIN = 10
# budgets of the finished trees, held by the clock check: skew at every corner, insertion at SS
CLOCK_SKEW_MAX = 89
CLOCK_LATENCY_MAX = 450

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4
ROUTE_ADJUSTMENT = 0.25
ROUTE_SETUP_GATE = 45
# hold margin on the extracted wires of the routed layout, in ps; empty: no hold repair after routing
EXTRACTED_HOLD_MARGIN =
FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
