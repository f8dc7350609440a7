# hand-off views of the final database
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEWS_RCX ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# VIEWS_PARASITICS=placement writes trial views of an unrouted database
VIEWS_PARASITICS ?= extract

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
VIEWS_FILES_slow = scorpius_ce_slow.lib
VIEWS_FILES_typ = scorpius_ce_typ.lib
VIEWS_FILES_fast = scorpius_ce_fast.lib
VIEWS_FILES_func = scorpius_ce_func.sdc
VIEWS_FILES_scan_shift = scorpius_ce_scan_shift.sdc
VIEWS_SESSIONS = abstract parasitics $(VIEWS_CORNERS) func scan_shift
VIEWS_FILES = $(foreach step,gds $(VIEWS_SESSIONS),$(VIEWS_FILES_$(step)))

views_outputs = $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES_$(1)))
views_check = for file in $(call views_outputs,$(1)); do \
  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

.PHONY: views views-gds $(addprefix views-,$(VIEWS_SESSIONS)) check-views

views: views-gds $(addprefix views-,$(VIEWS_SESSIONS))
	@echo "views of $(VIEWS_ODB), parasitics $(if $(filter placement,$(VIEWS_PARASITICS)),estimated from placement,extracted):"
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
	  VIEWS_RCX=$(VIEWS_RCX) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$*.log
	@$(call views_check,$*)

# readback of the written views: the abstract against the database, and each
# timing model against the block's own timing at its corner
check-views:
	taskset -c $(FLOW_CPUS) python3 scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB) \
	  --sdc constraints/scorpius_ce_func.sdc --threads $(FLOW_CORES) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(VIEWS_LIBS_$(corner))")

# Full sign-off from the checkout: the flow to GDS, a timing ECO on
# sign-off's parasitics of the routed design, two more rounds each on
# sign-off's parasitics of the round before, the finishing steps after each,
# the views, the sign-off command and the project's own checks. The parasitics
# check of the first pass may fail; only its files are used.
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

.PHONY: signoff signoff-checks eco-parasitics decks

# a later ECO round: from the finished database of the round before, on
# sign-off's parasitics of it
define eco_round
cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/$(1)_final.odb
	$(MAKE) --no-print-directory eco-parasitics ECO_PARASITICS_OUT=$(ECO_PARASITICS_OUT)_$(3)
	$(MAKE) --no-print-directory eco ECO_STAGE=$(2) ECO_START=$(FLOW_RESULTS)/$(1)_final.odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS_OUT)_$(3)/parasitics
	$(MAKE) --no-print-directory finish
endef

signoff:
	rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS_OUT)/parasitics
	$(MAKE) --no-print-directory finish
	$(call eco_round,5_4_eco,5_5_eco,2)
	$(call eco_round,5_5_eco,5_6_eco,3)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-checks

eco-parasitics:
	-taskset -c $(FLOW_CPUS) signoff run signoff/scorpius_ce.toml -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) \
	  --only parasitics --out $(ECO_PARASITICS_OUT)
	test -s $(ECO_PARASITICS_OUT)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS_OUT)/parasitics/fast_1p32V_m40C.spef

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
