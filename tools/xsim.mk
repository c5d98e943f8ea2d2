# FOUR-STATE RESET SIMULATOR
# RTL with every register unknown at the start, the kit's SRAM models and a
# model of the clock-gate cell; an $error ends the run with exit 1.
XSIM_THREADS ?= 2
XSIM          = poppy sim -DFUNCTIONAL --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --seed 1
