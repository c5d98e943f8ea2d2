# SCAN SHIFT SIMULATOR
# Four-state run of the routed netlist with the kit's cell models. Their
# specify blocks are left out, since every delay in them is zero, and
# FUNCTIONAL selects the SRAMs' behavioural model. The script fills in
# {sources}, a file list, and {top}, the testbench.
SCAN_THREADS ?= 4
SCAN_SIM      = poppy sim -nospecify -DFUNCTIONAL --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  --seed 1 --top {top} -f {sources}
