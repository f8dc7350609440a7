# physical flow: OpenROAD-flow-scripts with the project's settings in flow/
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
FLOW_VARIANT ?= base
FLOW_CORES ?= 6
FLOW_CPUS ?= 0-5
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/scorpius_ce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/scorpius_ce/$(FLOW_VARIANT)
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)
export FLOW_DIR = $(CURDIR)/flow
export PDK_ROOT ?= /opt/pdk
export MACRO_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(MACRO_VIEWS)/$(MACRO)_$(corner).lib)
OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_init -exit -threads $(FLOW_CORES)

.PHONY: synth floorplan place cts grt route eco finish feeds flow-report flow-image ci-flow ci-floorplan check-floorplan

synth: $(MACRO_LIBS)
	$(ORFS) synth
	python3 flow/cell_count.py $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(FLOW_REPORTS)/cell_count.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts $(FLOW_RESULTS)/5_1_grt.odb

# The project's own stages rerun when a script's content changes, not its
# date, since a build folder often outlives the checkout that made it. Each
# script has a stamp that is rewritten only when its hash changes.
STAMPS = $(CURDIR)/build/stamps
stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@
.PHONY: FORCE
FORCE:

# Global route with setup repair on its estimate, then hold repair one corner
# at a time, each in its own session
GRT_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/scorpius_ce/$(FLOW_VARIANT)/5_1_grt.log
GRT_SETUP_MARGIN ?= 0.2
# The test controls are left free, as in the stock steps, so that the shift
# paths get their hold repair.
GRT_ENV = RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) FLOW_SDC=$(CURDIR)/constraints/scorpius_ce_func.sdc \
  GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) HOLD_SLACK_MARGIN=0.05 \
  SDC_TEST_CONTROLS=free
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamps,flow/global_route.tcl flow/grt_hold.tcl \
  flow/fastroute.tcl flow/layer_rc.tcl flow/load_corners.tcl flow/eco_limits.tcl)
	mkdir -p $(dir $(GRT_LOG))
	$(GRT_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(GRT_LOG)
	test -s $@
	$(GRT_ENV) LOAD_CORNER=slow $(OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(GRT_LOG:.log=_hold_slow.log)
	$(GRT_ENV) LOAD_CORNER=fast $(OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(GRT_LOG:.log=_hold_fast.log)
	grep -h 'FLW-075[0-3]' $(GRT_LOG) $(GRT_LOG:.log=_hold_slow.log) $(GRT_LOG:.log=_hold_fast.log)
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	grep -A9 'GRT-0096' $(GRT_LOG) \
	  | grep '^Total' | tail -1 | tee $(FLOW_REPORTS)/grt_overflow.txt
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) STAGE=5_1_grt \
	  $(OPENROAD) flow/report.tcl | tee $(FLOW_REPORTS)/timing_5_1_grt.txt

# detailed routing takes most of the run, so it gets more threads, pinned
# like the rest
ROUTE_CORES ?= 12
ROUTE_CPUS ?= 0-11
route: grt
	taskset -c $(ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(ROUTE_CORES) route

# timing ECO on the routed and filled database, which the finishing steps
# then take as their 5_route.odb
GLOBAL_ROUTE_ARGS ?= -congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose
ECO_SETUP_MARGIN ?= 0.10
ECO_HOLD_MARGIN ?= 0.05

# The ECO repairs against sign-off's parasitics where ECO_SPEF_DIR names a
# sign-off run's folder, otherwise against the flow's own extraction, which
# runs in a session of its own. Repair and the incremental global route make
# 5_4_eco_repaired.odb, and the detailed route with its antenna repair makes
# 5_4_eco.odb, which fails unless it ends with neither router violations nor
# antenna nets. The result is extracted again for its report.
ECO_SPEF_DIR ?=
ECO_SPEF_SLOW = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/slow_1p08V_125C.spef,$(FLOW_REPORTS)/5_3_fillcell.spef)
ECO_SPEF_FAST = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/fast_1p32V_m40C.spef,$(FLOW_REPORTS)/5_3_fillcell.spef)
ECO_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/scorpius_ce/$(FLOW_VARIANT)/$(ECO_STAGE).log
ECO_ROUTE_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/scorpius_ce/$(FLOW_VARIANT)/$(ECO_STAGE)_route.log
# A second round (ECO_STAGE=5_5_eco) starts from the first one's finished
# database (ECO_START) and keeps its files and reports apart.
ECO_STAGE ?= 5_4_eco
ECO_START ?= $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_REPORTS = $(FLOW_REPORTS)/$(ECO_STAGE)
# new cells stay two rows clear of the macros' pin edges
ECO_PIN_BAND ?= 7.56
ECO_ROUTE_ITERATIONS ?= 30
ECO_ENV = ECO_REPORTS=$(ECO_REPORTS) ECO_PIN_BAND=$(ECO_PIN_BAND) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  SDC_TEST_CONTROLS=free

# make reads a rule's prerequisites where it stands, so this one follows
# ECO_STAGE's default
eco: route $(FLOW_RESULTS)/$(ECO_STAGE).odb

$(FLOW_RESULTS)/$(ECO_STAGE)_repaired.odb: $(ECO_START) $(call stamps,flow/eco.tcl flow/eco_limits.tcl flow/extract.tcl \
  flow/clock_fanout.tcl flow/fastroute.tcl flow/eco_bands.tcl)
	mkdir -p $(dir $(ECO_LOG)) $(ECO_REPORTS)
	$(if $(ECO_SPEF_DIR),,EXTRACT_ODB=$< EXTRACT_SPEF=$(ECO_SPEF_SLOW) \
	  $(OPENROAD) flow/extract.tcl > $(FLOW_REPORTS)/timing_5_3_fillcell.txt)
	ECO_INPUT=$< ECO_OUTPUT=$(@:.odb=_slow.odb) LOAD_CORNER=slow $(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOG)
	test -s $(@:.odb=_slow.odb)
	ECO_INPUT=$(@:.odb=_slow.odb) ECO_OUTPUT=$@ LOAD_CORNER=fast $(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOG:.log=_fast.log)
	test -s $@

$(FLOW_RESULTS)/$(ECO_STAGE).odb: $(FLOW_RESULTS)/$(ECO_STAGE)_repaired.odb $(call stamps,flow/eco_reroute.tcl flow/eco_limits.tcl \
  flow/fastroute.tcl flow/eco_bands.tcl)
	ECO_INPUT=$< ECO_OUTPUT=$@ $(ECO_ENV) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/eco_reroute.tcl 2>&1 | tee $(ECO_ROUTE_LOG)
	grep -E 'FLW-076[012]' $(ECO_LOG) $(ECO_LOG:.log=_fast.log)
	grep 'FLW-0766' $(ECO_ROUTE_LOG) | grep -q ': 0 router violations, 0 antenna nets' || \
	  { grep 'FLW-0766' $(ECO_ROUTE_LOG); mv $@ $(@:.odb=_failed.odb); exit 1; }
	EXTRACT_ODB=$@ EXTRACT_SPEF=$(ECO_REPORTS)/$(ECO_STAGE).spef \
	  $(OPENROAD) flow/extract.tcl > $(FLOW_REPORTS)/timing_$(ECO_STAGE).txt
	grep 'FLW-0770' $(FLOW_REPORTS)/timing_$(ECO_STAGE).txt
	cp $@ $(FLOW_RESULTS)/5_route.odb

finish: route
	$(ORFS) finish

# feed points of the sign-off drop analysis, from the floorplan's straps
feeds:
	taskset -c $(FLOW_CPUS) openroad -python -exit scripts/feed_points.py \
	  --odb $(FLOW_RESULTS)/2_floorplan.odb --out signoff/scorpius_ce.feeds.toml

flow-report:
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) STAGE=$(STAGE) \
	  $(OPENROAD) flow/report.tcl | tee $(FLOW_REPORTS)/timing_$(STAGE).txt

# layout picture of a stage for the README
IMAGE_STAGE ?= 6_final
FLOW_IMAGE = $(FLOW_WORK)/images/scorpius_ce_$(IMAGE_STAGE).png
flow-image:
	mkdir -p $(dir $(FLOW_IMAGE))
	echo "read_db $(FLOW_RESULTS)/$(IMAGE_STAGE).odb; write_def $(FLOW_WORK)/images/$(IMAGE_STAGE).def" | $(OPENROAD)
	taskset -c $(FLOW_CPUS) klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_WORK)/images/$(IMAGE_STAGE).def \
	  -rd png=$(FLOW_IMAGE) -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2
	rm $(FLOW_WORK)/images/$(IMAGE_STAGE).def

# CI: through placement, whose global step stitches the chains, then the
# design's constraints, macros and supplies
CI_ODB = $(FLOW_RESULTS)/3_place.odb
PLACED_ODB = $(CI_ODB)
ci-flow: synth
	$(ORFS) place
	RESULTS_DIR=$(FLOW_RESULTS) MODE=func $(OPENROAD) flow/ci_check.tcl
	RESULTS_DIR=$(FLOW_RESULTS) MODE=scan_shift $(OPENROAD) flow/ci_check.tcl

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOOR_ODB=$(CI_ODB)

FLOOR_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	taskset -c $(FLOW_CPUS) openroad -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(FLOOR_ODB) --config flow/config.mk --synchronizers $(FLOW_RESULTS)/synchronizers.txt

include flow/function.mk flow/checks.mk flow/units.mk flow/signoff.mk
