PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = scorpius_ce
export DESIGN_NICKNAME = scorpius_ce
export PLATFORM = ihp-sg13g2

# libraries, with the macro's views at every corner from the kit, whose
# Liberty states A_DOUT's capacitance limit in the library's unit
export MACRO_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(MACRO_NAME).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(MACRO_VIEWS)/$(MACRO_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(MACRO_VIEWS)/$(MACRO_NAME)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(MACRO_NAME)_slow_1p08V_125C.lib
export LOAD_ADDITIONAL_FILES = 0

# constraints: the functional mode, with the test controls left free so that
# shift paths get their hold repair
export SDC_FILE = $(PROJECT_DIR)/constraints/scorpius_ce_func.sdc
export FLOW_SDC = $(SDC_FILE)
export SDC_TEST_CONTROLS = free

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
# Booth multipliers in the stream units only, where they cut cells and not
# speed; the tracker keeps the default multipliers for its product stages
export BOOTH_UNITS = sce_slope sce_interp sce_ici sce_doppler

# floorplan: the outline follows the synthesized cell area (buffers apart) at
# 52% with the macros, over the core less the keep-out
export CELL_AREA_UM2 ?= 845961
export KEEPOUT_FRACTION = 0.30 0.35
OUTLINE := $(shell python3 $(FLOW_DIR)/outline.py --cells $(CELL_AREA_UM2) \
  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/$(MACRO_NAME).lef \
  --utilization 0.52 --aspect 1.6 --keepout $(KEEPOUT_FRACTION))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/io.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# macros in three pairs around 105 um channels, stacked as one column. The
# gap between pairs is too low for a row, and the strip below the column
# takes the fft pins.
export MACRO_CHANNEL = 105
export MACRO_PAIR_GAP = 3.78
export MACRO_STRIP = 30
export CHANNEL_DENSITY = 30
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# placement, with the chains stitched by location after global placement,
# and the read data buffered at the macro pins and fixed there before it
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/dout_buffers.tcl
export PLACE_DENSITY ?= 0.55
export SCAN_STRIP_HEIGHT = 60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# With flow/layer_rc.tcl's wire models, the placement estimate of flow-14's
# worst 200 setup paths read 0.028 ns optimistic on average against
# sign-off's extraction, with a spread of 0.164 ns, on paths without a
# detour. The margin covers 95% of them (0.028 + 1.65 x 0.164). Paths that
# detour round the channel mouths read about 1.1 ns optimistic and are left
# to the repair at global route, which sees the detours.
export SETUP_SLACK_MARGIN = 0.3
# repair keeps the buffers at the channel mouths
export SKIP_BUFFER_REMOVAL = 1
# Routed nets came out longer than their placement estimate round the
# channels, and flow-13's sign-off found 52 pins over their slew limit and
# 124 over their capacitance limit (a buf_1 driving 780 um to A_DIN[1], for
# one), so the design repairs keep a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: IHP's fanout limit of 8 binds leaves and root
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
# Left to choose, the tree builder took sg13g2_buf_16 for every tree and
# delay buffer, and the tree above the gates drew 8.4 of the 10.5 mW of idle
# power on flow-13. With sg13g2_buf_8 its estimate fell from 22.6 to 14.0 mW.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_LEAD = 1.0
# moves of the second setup repair, after rebuffer chains are removed
export CHAIN_REPAIR_SEQUENCE = sizeup,swap,clone,split
export HOLD_SLACK_MARGIN = 0.05

# Global route is the project's own step (flow/global_route.tcl and
# flow/grt_hold.tcl, run by make grt), with setup repaired on its estimate
# and hold one corner at a time, so the stock step's repair is skipped.
# Timing is repaired again on the extracted routed design (make eco).
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route and fill; decap cells break Metal1 spacing next to fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports of our own; the stock ones never end where an input gates a clock
export SKIP_REPORT_METRICS = 1
