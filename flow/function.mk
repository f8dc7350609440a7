# sign-off checks of function, the model and its cases
SIGNOFF_CONFIG = signoff/scorpius_ce.toml
SIGNOFF_CORES ?= 4
MODEL_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: model cases function ci-function ci-early tie-check

model:
	$(MODEL_PYTHON) -m pytest -q model

# the bench cases are generated files; this rewrites them from the model
cases:
	$(MODEL_PYTHON) model/cases.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

ci-function: function

# the numeric_edges run fails on copies of the RTL that round a negative
# tie of K1 or of K0 P01p toward zero
tie-check:
	$(MODEL_PYTHON) tb/negative_tie_check.py --jobs 4

# constraints and taps of the placed design, in every mode and corner
ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) \
	  --out build/signoff/early
