# the project's own checks of targets that sign-off does not measure
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECKS_NETLIST ?= $(CURDIR)/build/flow/results/ihp-sg13g2/scorpius_ce/base/1_2_yosys.v
CHECKS_SDC ?= $(CURDIR)/constraints/scorpius_ce_func.sdc
CHECKS_SPEF ?=
CHECKS_CORNER ?= typ
CHECKS_CPUS ?= 6-9
CHECKS_RUN = taskset -c $(CHECKS_CPUS) python3

.PHONY: xcheck power gated

# four-state simulation of the RTL after both resets
xcheck:
	$(CHECKS_RUN) scripts/xcheck.py --build $(CHECKS_WORK)/xcheck

# standard-cell power of the workload windows by group, and the macros apart
# CHECKS_NETLIST and CHECKS_SPEF name the routed netlist and its parasitics.
# POWER_OPTIONS=--keep-vcd keeps the dumps, and a later run with
# POWER_OPTIONS=--reuse analyses them again without simulating.
POWER_OPTIONS ?=

power:
	$(CHECKS_RUN) scripts/power_windows.py --netlist $(CHECKS_NETLIST) --sdc $(CHECKS_SDC) \
	  $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) --corner $(CHECKS_CORNER) --build $(CHECKS_WORK)/power \
	  $(POWER_OPTIONS)

# share of flip-flops behind clock gates
gated:
	$(CHECKS_RUN) scripts/gated_flops.py $(CHECKS_NETLIST) --corner $(CHECKS_CORNER) \
	  --report $(CHECKS_WORK)/gated/ungated_flops.txt

# scan shift through every chain of a stitched database
# The lengths come from the same run's chain report. SCAN_BREAK=CHAIN breaks
# that chain in the netlist copy, which must make the check fail.
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_WORK ?= $(CURDIR)/build/scan
SCAN_SEED ?= 1
SCAN_CPUS ?= 12-14
SCAN_JOBS ?= 3
SCAN_BREAK ?=

.PHONY: scan-shift
scan-shift:
	taskset -c $(SCAN_CPUS) python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
	  --seed $(SCAN_SEED) --jobs $(SCAN_JOBS) --build $(SCAN_WORK) $(if $(SCAN_BREAK),--break $(SCAN_BREAK))
