UNITS_CPUS ?= 0-3

.PHONY: units

# unit testbenches of the control logic
units:
	taskset -c $(UNITS_CPUS) python3 scripts/unit_benches --build $(CURDIR)/build/units
