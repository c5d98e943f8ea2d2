# ECO REVISION
# The production stepping, as a script on the base revision's routed
# database. An RTL or test change would come as a patch in eco/, applied to a
# copy of the sources; this revision has none.
ECO          := $(BUILD)/eco
ECO_SDC      := constraints/$(TOP)_eco
ECO_ENV      := $(FLOW_ENV) THREADS=$(ECO_THREADS) ECO_DIR=$(ECO)

.PHONY: eco equiv-eco

$(ECO)/inputs.sha256: $(FLOW)/final/$(TOP).odb FORCE
	@$(STAMP) $@ $< $(FLOW)/final/$(TOP).spef $(filter-out constraints/$(TOP)_133_%,$(wildcard constraints/*.sdc)) $(FLOW_LIB) $(BLOCK)/setup.tcl \
	  $(BLOCK)/reroute.tcl $(BLOCK)/eco.tcl $(PNR_HOOKS) THREADS=$(ECO_THREADS)

$(ECO)/$(TOP).odb: $(ECO)/inputs.sha256
	@mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) $(BLOCK)/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { grep -E "^eco:" $(@D)/eco.log; tail -30 $(@D)/eco.log; exit 1; }
	grep -E "^eco:" $(@D)/eco.log
	cat $(@D)/summary.txt

$(ECO)/$(TOP).gds: $(ECO)/$(TOP).odb scripts/gds_merge.py
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO)/$(TOP).def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --top $(TOP) --out $@

eco: $(ECO)/$(TOP).gds $(ECO)/views/$(TOP)_slow.lib

# HAND-OFF VIEWS OF THE ECO REVISION
$(ECO)/views/inputs.sha256: $(ECO)/$(TOP).gds FORCE
	@$(STAMP) $@ $(ECO)/$(TOP).def $(ECO)/$(TOP).spef $(ECO)/$(TOP).gds $(filter-out constraints/$(TOP)_133_%,$(wildcard constraints/*.sdc)) \
	  $(FLOW_LIB) $(BLOCK)/setup.tcl $(BLOCK)/views.tcl scripts/spef_corner.py VIEW_CORNERS="$(VIEW_CORNERS)" \
	  SPEF_SCALES="$(SPEF_SCALES)"

$(ECO)/views/$(TOP)_slow.lib: $(ECO)/views/inputs.sha256
	$(call write_views,$(ECO_ENV),$(ECO),$(@D),$(ECO_SDC),$(ECO)/$(TOP).gds)

# EQUIVALENCE OF THE ECO NETLIST WITH THE RTL
$(ECO)/equiv/result.txt: $(ECO)/$(TOP).odb
	@mkdir -p $(@D)
	$(EQUIV_RUN) --netlist $(ECO)/$(TOP).v --folder $(@D) --top $(TOP) --stages $(FLOW)/synth/stages \
	  --filter-taps $(FILTER_TAPS) --threads $(SYNTH_THREADS) $(FLOW_RTL)

equiv-eco: $(ECO)/equiv/result.txt
