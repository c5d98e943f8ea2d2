TOP          := gjovik_srx
PYTHON       ?= python3
BUILD        := build
FILTER_TAPS  ?= 38
SIGNOFF_CFG  := signoff/$(TOP).toml
JOBS         ?= 8

RTL          := $(shell $(PYTHON) scripts/design_files.py files)
BENCH        := $(shell $(PYTHON) scripts/design_files.py bench)

ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set; the IHP SG13G2 kit is read from $$PDK_ROOT/ihp-sg13g2)
endif

-include tools/tools.mk
-include tools/xsim.mk

KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,512x64 512x32 64x64,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v)
-include Makefile.flow
-include Makefile.scan
-include Makefile.eco

.PHONY: all ci cases model function function-133 early-133 signoff eco-signoff-bad early reset-xsim reset-xsim-bad listed-misses reset-state reset-state-bad \
  receive-cases receive-cases-bad power-report power-report-bad gate-report gate-report-bad clean

all: ci

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_steps.sh

# FOUR-STATE RESET CHECK
XSIM_ROOT    ?= $(CURDIR)
XSIM_DIR     ?= $(BUILD)/xsim

reset-xsim:
	@mkdir -p $(XSIM_DIR)
	cd $(XSIM_DIR) && $(XSIM) --top reset_x_tb $(addprefix $(XSIM_ROOT)/,$(RTL)) $(KIT_MODELS) $(CURDIR)/tb/reset_x_tb.sv \
	  > run.log 2>&1; status=$$?; grep -E "XCHECK" run.log | tail -3; \
	  grep -q "XCHECK PASS" run.log && [ $$status -eq 0 ]

# LISTED MISSES
# A case that fails on the design and whose fix did not fit stays a listed
# miss (Verification, Listed misses). It passes here only while it still fails
# with the failure written there.
MISS_DIR     ?= $(BUILD)/misses

listed-misses:
	@mkdir -p $(MISS_DIR)
	ln -sfn $(CURDIR)/tests $(MISS_DIR)/tests
	cd $(MISS_DIR) && $(XSIM) --top gjovik_srx_tb $(addprefix $(CURDIR)/,$(RTL)) $(KIT_MODELS) \
	  $(CURDIR)/tb/gjovik_srx_tb.sv +test=store_newest +period_ns=8.474 > store_newest.log 2>&1; \
	  grep -E "BENCH (PASS|FAIL)" store_newest.log | tail -2; \
	  ! grep -q "BENCH PASS" store_newest.log && grep -q "(store_newest): status event code 9 detail 0000" store_newest.log

reset-xsim-bad:
	$(PYTHON) tests/cases/xsim_bad/run_cases.py

# RESET STATE RUN
# The sign-off bench's run reset_core in the four-state simulator, on the RTL
# under STATE_ROOT. Its second part takes core resets with frame reads in
# flight, two of them as test-mode pulses, and reads every register after each
# (Verification, Runs). The bad inputs are copies with a reset removed.
STATE_ROOT   ?= $(CURDIR)
STATE_DIR    ?= $(BUILD)/reset_state

reset-state:
	@mkdir -p $(STATE_DIR)
	ln -sfn $(CURDIR)/tests $(STATE_DIR)/tests
	@cd $(STATE_DIR) && $(XSIM) --top gjovik_srx_tb $(addprefix $(STATE_ROOT)/,$(RTL)) $(KIT_MODELS) \
	  $(CURDIR)/tb/gjovik_srx_tb.sv +test=reset_core +period_ns=8.474 > run.log 2>&1; status=$$?; \
	  echo "reset_core: $$(grep -E 'BENCH (PASS|FAIL)' run.log | tail -1)"; \
	  grep -q "BENCH PASS" run.log && [ $$status -eq 0 ]

reset-state-bad:
	$(PYTHON) tests/cases/reset_state_bad/run_cases.py

# RECEIVE CASES
# The sign-off bench's runs uap_hold and search_fill in the four-state
# simulator, on the RTL under RECEIVE_ROOT. In uap_hold an address written
# during a slot leaves the slot's copy checked under the UAP of its strobe, and
# a merge under the phone copy's; in search_fill no search compares a window
# that holds bits from before its strobe. The bad inputs are copies of the RTL
# with one of the two mends undone.
RECEIVE_ROOT ?= $(CURDIR)
RECEIVE_DIR  ?= $(BUILD)/receive_cases

receive-cases:
	@mkdir -p $(RECEIVE_DIR)
	ln -sfn $(CURDIR)/tests $(RECEIVE_DIR)/tests
	@cd $(RECEIVE_DIR) && status=0; for run in uap_hold search_fill; do \
	  $(XSIM) --top gjovik_srx_tb $(addprefix $(RECEIVE_ROOT)/,$(RTL)) $(KIT_MODELS) \
	    $(CURDIR)/tb/gjovik_srx_tb.sv +test=$$run +period_ns=8.474 > $$run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -E 'BENCH (PASS|FAIL)' $$run.log | tail -1)"; \
	  grep -q "BENCH PASS" $$run.log || status=1; \
	done; [ $$status -eq 0 ]

receive-cases-bad:
	$(PYTHON) tests/cases/receive_cases_bad/run_cases.py

# TEST INPUTS
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# PROTOCOL MODELS (outside CI)
model:
	bash murphi/run.sh $(BUILD)/murphi

# SIGN-OFF CHECKS ON THE SOURCES
function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(JOBS)

# 133 MHZ GRADE
# Any target of the layout or its checks, for the 133 MHz grade's own layout
# in build/flow_133: place-133, layout-133, check-layout-133 and so on.
%-133:
	$(MAKE) $* GRADE=133

function-133:
	signoff run signoff/$(TOP)_133.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_133 \
	  -j $(JOBS)

early-133: place-133
	signoff run signoff/$(TOP)_133.toml --early $(BUILD)/flow_133/place/$(TOP).def --out $(BUILD)/signoff/early_133 \
	  -j $(JOBS)

# WHOLE SIGN-OFF OF ALL THREE LAYOUTS, THEN THE PROJECT'S OWN CHECKS
signoff: layout layout-133
	bash scripts/signoff_steps.sh $(BUILD)/signoff $(JOBS) "$(SIGNOFF_FLAGS)"

# ECO CONFIGURATION ON BAD INPUTS
# The ECO revision's limits and constraints on the base layout, and its
# constraints with the base revision's hold uncertainty.
eco-signoff-bad:
	$(PYTHON) tests/cases/eco_signoff_bad/run_cases.py --out $(BUILD)/signoff/eco_bad --flow $(FLOW) --jobs $(JOBS)

# POWER BY UNIT AND GROUP
# POWER_RUNS names the power folders of sign-off runs.
POWER_RUNS   ?= $(BUILD)/signoff/base/power $(BUILD)/signoff/eco/power

power-report:
	$(PYTHON) scripts/power_by_unit.py $(POWER_RUNS)

power-report-bad:
	@for case in tests/cases/power_bad/*/; do \
	  if $(PYTHON) scripts/power_by_unit.py $$case > /dev/null; then echo "passed on bad input $$case"; exit 1; fi; \
	done

# CLOCK GATES OF THE ROUTED BASE LAYOUT
GATE_DIR     ?= $(BUILD)/gates

gate-report:
	@mkdir -p $(GATE_DIR)
	DEF=$(BUILD)/flow/final/$(TOP).def SDC=constraints/$(TOP)_func.sdc SPEF=$(BUILD)/flow/final/$(TOP).spef \
	  OUT=$(GATE_DIR)/gates.txt openroad -exit -no_init scripts/gate_report.tcl > $(GATE_DIR)/gates.log 2>&1 \
	  || { tail -3 $(GATE_DIR)/gates.log; exit 1; }
	cat $(GATE_DIR)/gates.txt

gate-report-bad:
	@mkdir -p $(GATE_DIR)
	! DEF=$(BUILD)/flow/final/$(TOP).def SDC=tests/cases/gate_report_bad/enables_untimed.sdc \
	  SPEF=$(BUILD)/flow/final/$(TOP).spef OUT=$(GATE_DIR)/bad.txt openroad -exit -no_init scripts/gate_report.tcl \
	  > $(GATE_DIR)/bad.log 2>&1
	grep -q "its enable is not timed" $(GATE_DIR)/bad.log

early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/flow/place/$(TOP).def --out $(BUILD)/signoff/early -j $(JOBS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff $(BUILD)/sim $(BUILD)/murphi $(BUILD)/scan
