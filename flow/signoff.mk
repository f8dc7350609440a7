# hand-off views of the final database
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR ?= $(FLOW_WORK)/views

# Each corner's SPEF is sign-off's own extraction of the database at that
# corner, written by make final-parasitics. VIEWS_PARASITICS=placement
# writes trial views of an unrouted database instead.
VIEWS_PARASITICS ?= extract
VIEWS_EXTRACTION ?= $(FINAL_PARASITICS_OUT)/parasitics
VIEWS_SPEF_slow = $(VIEWS_EXTRACTION)/slow_1p08V_125C.spef
VIEWS_SPEF_typ = $(VIEWS_EXTRACTION)/typ_1p20V_25C.spef
VIEWS_SPEF_fast = $(VIEWS_EXTRACTION)/fast_1p32V_m40C.spef

# libraries of each corner; the steps without a corner of their own take slow
VIEWS_CORNERS = slow typ fast
VIEWS_STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_MACRO_LIB = $(MACRO_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LIBS_slow = $(VIEWS_STDCELL_LIBS)_slow_1p08V_125C.lib $(VIEWS_MACRO_LIB)_slow_1p08V_125C.lib
VIEWS_LIBS_typ = $(VIEWS_STDCELL_LIBS)_typ_1p20V_25C.lib $(VIEWS_MACRO_LIB)_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(VIEWS_STDCELL_LIBS)_fast_1p32V_m40C.lib $(VIEWS_MACRO_LIB)_fast_1p32V_m55C.lib
VIEWS_LIBS_abstract = $(VIEWS_LIBS_slow)
VIEWS_LIBS_parasitics = $(VIEWS_LIBS_slow)
VIEWS_LIBS_func = $(VIEWS_LIBS_slow)
VIEWS_LIBS_scan_shift = $(VIEWS_LIBS_slow)

VIEWS_FILES_gds = scorpius_ce.gds
VIEWS_FILES_abstract = scorpius_ce.lef scorpius_ce.v scorpius_ce_lvs.v
VIEWS_FILES_parasitics = $(foreach corner,$(VIEWS_CORNERS),scorpius_ce_$(corner).spef)
VIEWS_FILES_slow = scorpius_ce_slow.lib scorpius_ce_slow_early.lib
VIEWS_FILES_typ = scorpius_ce_typ.lib scorpius_ce_typ_early.lib
VIEWS_FILES_fast = scorpius_ce_fast.lib scorpius_ce_fast_early.lib
VIEWS_FILES_func = scorpius_ce_func.sdc
VIEWS_FILES_scan_shift = scorpius_ce_scan_shift.sdc
VIEWS_SESSIONS = abstract parasitics $(VIEWS_CORNERS) func scan_shift
VIEWS_FILES = $(foreach step,gds $(VIEWS_SESSIONS),$(VIEWS_FILES_$(step)))

views_outputs = $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES_$(1)))
views_check = for file in $(call views_outputs,$(1)); do \
  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

.PHONY: views views-gds $(addprefix views-,$(VIEWS_SESSIONS)) check-views

views: views-gds $(addprefix views-,$(VIEWS_SESSIONS))
	@echo "views of $(VIEWS_ODB), parasitics $(if $(filter placement,$(VIEWS_PARASITICS)),estimated from placement,of $(VIEWS_EXTRACTION)):"
	@cd $(VIEWS_DIR) && stat -c '%s %n' $(VIEWS_FILES) | numfmt --to=iec --suffix=B --padding=8

views-gds:
	mkdir -p $(VIEWS_DIR)
	rm -f $(call views_outputs,gds)
	cp $(VIEWS_GDS) $(call views_outputs,gds)
	@$(call views_check,gds)

# each session reads the database afresh, the Liberty ones with their own
# corner alone
$(addprefix views-,$(VIEWS_CORNERS) func scan_shift): views-parasitics

$(addprefix views-,$(VIEWS_SESSIONS)): views-%: $(VIEWS_LIBS_slow) $(VIEWS_LIBS_typ) $(VIEWS_LIBS_fast)
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(call views_outputs,$*)
	VIEWS_STEP=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SPEFS="$(VIEWS_SPEFS)" \
	  VIEWS_LIBS="$(VIEWS_LIBS_$*)" $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$*.log
	@$(call views_check,$*)

# readback of the written views: the abstract against the database, each
# corner's SPEF against sign-off's extraction, and each timing model against
# the block's own timing on that SPEF
check-views:
	taskset -c $(FLOW_CPUS) python3 scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB) \
	  --sdc constraints/scorpius_ce_func.sdc --threads $(FLOW_CORES) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(VIEWS_LIBS_$(corner))" $(VIEWS_SPEF_$(corner)))

# Full sign-off from the checkout: the flow to GDS, a timing ECO on
# sign-off's parasitics of the routed design, two more rounds each on
# sign-off's parasitics of the round before, the finishing steps after each,
# sign-off's parasitics of the final database, the views, the sign-off
# command and the project's own checks. The parasitics check of a partial
# run may fail; only its files are used.
SIGNOFF_OUT ?= build/signoff/scorpius_ce
SIGNOFF_SUMMARY ?= build/signoff/summary.txt
# Sign-off runs as a release. A release of over 10,000 cells leaves out the
# kit's extra DRC rules, which take about two hours here, so make decks runs
# them apart on the same database.
SIGNOFF_ARGS ?= --release
SIGNOFF_CHECKS = signoff scan-shift xcheck power gated tie-check check-views
SIGNOFF_STEP = flow/signoff_step.sh $(SIGNOFF_SUMMARY)
SIGNOFF_NETLIST = $(VIEWS_DIR)/scorpius_ce.v
SIGNOFF_SPEF = $(VIEWS_DIR)/scorpius_ce_typ.spef
SIGNOFF_PINNING = CHECKS_CPUS=$(FLOW_CPUS) SCAN_CPUS=$(FLOW_CPUS) SCAN_JOBS=$(FLOW_CORES)
ECO_PARASITICS_OUT = build/signoff/eco_parasitics
FINAL_PARASITICS_OUT = build/signoff/final_parasitics

# make signoff resumes in its build folder. Each stage is skipped while the
# ledger holds the content of its inputs and outputs, and every stage's wall
# time goes to build/stages/times.txt. The stage lines run under make -n too
# (+), where they only say whether they would run.
SIGNOFF_LEDGER = $(CURDIR)/build/stages
stage = flow/signoff_step.sh --stage $(1) --ledger $(SIGNOFF_LEDGER) \
  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run) \
  $(foreach file,$(2),--input $(file)) $(foreach file,$(3),--output $(file)) -- $(MAKE) --no-print-directory $(4)

# inputs of the stages besides the databases and SPEF files
FINISH_INPUTS = $(FLOW_RESULTS)/5_route.sdc flow/config.mk
ECO_INPUTS = Makefile constraints/scorpius_ce_func.sdc flow/load_corners.tcl flow/eco.tcl flow/eco_limits.tcl \
  flow/extract.tcl flow/clock_fanout.tcl flow/fastroute.tcl flow/eco_bands.tcl flow/eco_reroute.tcl
PARASITICS_INPUTS = signoff/scorpius_ce.toml signoff/scorpius_ce.limits.toml signoff/scorpius_ce.feeds.toml
VIEWS_INPUTS = flow/views.tcl flow/signoff.mk constraints/scorpius_ce_func.sdc constraints/scorpius_ce_scan_shift.sdc
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_$(corner)))
eco_spefs = $(1)/parasitics/slow_1p08V_125C.spef $(1)/parasitics/fast_1p32V_m40C.spef

.PHONY: signoff signoff-checks eco-parasitics final-parasitics finish-round decks

# An ECO round ($(1)): sign-off's parasitics of the finished database of the
# round before ($(4)) into $(3), the ECO $(2) from its start database ($(5)),
# and the finish of the result, kept as $(2)_final.odb among the finish's
# outputs ($(6)).
define eco_round
	+$(call stage,eco_parasitics_$(1),$(4) $(PARASITICS_INPUTS),$(call eco_spefs,$(3)),\
	  eco-parasitics ECO_PARASITICS_OUT=$(3) PARASITICS_ODB=$(4))
	+$(call stage,eco_$(1),$(5) $(call eco_spefs,$(3)) $(ECO_INPUTS),\
	  $(FLOW_RESULTS)/$(2)_repaired.odb $(FLOW_RESULTS)/$(2).odb,\
	  eco ECO_STAGE=$(2) ECO_START=$(5) ECO_SPEF_DIR=$(CURDIR)/$(3)/parasitics)
	+$(call stage,finish_$(1),$(FLOW_RESULTS)/$(2).odb $(FINISH_INPUTS),$(6),\
	  finish-round FINISH_FROM=$(FLOW_RESULTS)/$(2).odb FINISH_KEEP=$(FLOW_RESULTS)/$(2)_final.odb)
endef

signoff:
	rm -f $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_LEDGER)
	@echo "# make signoff at $$(git describe --always --dirty 2>/dev/null), $$(date -u +%FT%TZ)" \
	  >> $(SIGNOFF_LEDGER)/times.txt
	+$(call stage,route,,$(FLOW_RESULTS)/5_3_fillcell.odb,route)
	+$(call stage,finish_0,$(FLOW_RESULTS)/5_3_fillcell.odb $(FINISH_INPUTS),$(FLOW_RESULTS)/5_3_fillcell_final.odb,\
	  finish-round FINISH_FROM=$(FLOW_RESULTS)/5_3_fillcell.odb FINISH_KEEP=$(FLOW_RESULTS)/5_3_fillcell_final.odb)
	+$(call eco_round,1,5_4_eco,$(ECO_PARASITICS_OUT),$(FLOW_RESULTS)/5_3_fillcell_final.odb,$(FLOW_RESULTS)/5_3_fillcell.odb,\
	  $(FLOW_RESULTS)/5_4_eco_final.odb)
	+$(call eco_round,2,5_5_eco,$(ECO_PARASITICS_OUT)_2,$(FLOW_RESULTS)/5_4_eco_final.odb,$(FLOW_RESULTS)/5_4_eco_final.odb,\
	  $(FLOW_RESULTS)/5_5_eco_final.odb)
	+$(call eco_round,3,5_6_eco,$(ECO_PARASITICS_OUT)_3,$(FLOW_RESULTS)/5_5_eco_final.odb,$(FLOW_RESULTS)/5_5_eco_final.odb,\
	  $(FLOW_RESULTS)/5_6_eco_final.odb $(VIEWS_ODB) $(VIEWS_GDS))
	+$(call stage,final_parasitics,$(VIEWS_ODB) $(PARASITICS_INPUTS),$(VIEWS_SPEFS),final-parasitics)
	+$(call stage,views,$(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEFS) $(VIEWS_INPUTS),$(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)),views)
	+$(call stage,checks,,,signoff-checks)

# 5_route.odb is the finish's input, and every ECO round rewrites it, so a
# finish copies its own input there first. The fresh copy also makes the flow
# redo the finish, whose database is then kept apart from the later rounds'.
finish-round:
	cp $(FINISH_FROM) $(FLOW_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory finish
	cp $(FLOW_RESULTS)/6_final.odb $(FINISH_KEEP)

# PARASITICS_ODB, a kept finished database, is put back as 6_final.odb where
# a later round has replaced it
eco-parasitics:
	$(if $(PARASITICS_ODB),cmp -s $(PARASITICS_ODB) $(FLOW_RESULTS)/6_final.odb || \
	  cp $(PARASITICS_ODB) $(FLOW_RESULTS)/6_final.odb)
	-taskset -c $(FLOW_CPUS) signoff run signoff/scorpius_ce.toml -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) \
	  --only parasitics --out $(ECO_PARASITICS_OUT)
	test -s $(ECO_PARASITICS_OUT)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS_OUT)/parasitics/fast_1p32V_m40C.spef

# sign-off's parasitics of the final database at every corner, for the views
# and the power check
final-parasitics:
	$(MAKE) --no-print-directory eco-parasitics ECO_PARASITICS_OUT=$(FINAL_PARASITICS_OUT)
	$(foreach spef,$(VIEWS_SPEFS),test -s $(spef) &&) true

# Every check runs whatever the others gave, and each leaves one line in the
# summary. The target fails at the end if any line is not a pass.
signoff-checks:
	mkdir -p $(dir $(SIGNOFF_SUMMARY))
	rm -f $(SIGNOFF_SUMMARY)
	-$(SIGNOFF_STEP) --pass '^SIGNOFF PASS' signoff -- \
	  taskset -c $(FLOW_CPUS) signoff run signoff/scorpius_ce.toml -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	-$(SIGNOFF_STEP) scan-shift -- $(MAKE) --no-print-directory scan-shift $(SIGNOFF_PINNING)
	-$(SIGNOFF_STEP) xcheck -- $(MAKE) --no-print-directory xcheck $(SIGNOFF_PINNING)
	-$(SIGNOFF_STEP) --figure '/full_load ' power -- $(MAKE) --no-print-directory power $(SIGNOFF_PINNING) \
	  CHECKS_NETLIST=$(SIGNOFF_NETLIST) CHECKS_SPEF=$(SIGNOFF_SPEF)
	-$(SIGNOFF_STEP) gated -- $(MAKE) --no-print-directory gated $(SIGNOFF_PINNING) CHECKS_NETLIST=$(SIGNOFF_NETLIST)
	-$(SIGNOFF_STEP) tie-check -- $(MAKE) --no-print-directory tie-check
	-$(SIGNOFF_STEP) check-views -- $(MAKE) --no-print-directory check-views
	@flow/signoff_step.sh --verdict $(SIGNOFF_SUMMARY) $(SIGNOFF_CHECKS)

DECKS_OUT ?= build/signoff/decks
decks:
	taskset -c $(FLOW_CPUS) signoff run signoff/scorpius_ce.toml -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) \
	  --only drc --out $(DECKS_OUT)
