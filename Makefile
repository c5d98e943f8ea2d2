TOP          := gjovik_srx
PYTHON       ?= python3
BUILD        := build
FILTER_TAPS  ?= 32
SIGNOFF_CFG  := signoff/$(TOP).toml
JOBS         ?= 8

RTL          := $(shell $(PYTHON) scripts/design_files.py files)
BENCH        := $(shell $(PYTHON) scripts/design_files.py bench)

-include tools/tools.mk
-include Makefile.flow

.PHONY: all ci lint cases model function early clean

all: ci

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_steps.sh

# RTL CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -DFUNCTIONAL --top-module $(TOP) $(KIT_MODELS) $(RTL)

# TEST INPUTS
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# PROTOCOL MODELS (outside CI)
model:
	bash murphi/run.sh $(BUILD)/murphi

# SIGN-OFF CHECKS ON THE SOURCES
function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/function -j $(JOBS)

early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/flow/place/$(TOP).def --out $(BUILD)/signoff/early -j $(JOBS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/sim $(BUILD)/murphi
