# TOOL COMMANDS
# The flow's make rules name only these variables.
SYNTH_VERSION  = gatesyn --version
PNR_VERSION    = laypnr --version
EQUIV_VERSION  = eqcheck --version

SYNTH_RUN      = gatesyn tools/synth.tcl
PNR_RUN        = laypnr -exit
PNR_HOOKS      = tools/pnr_hooks.tcl
EQUIV_RUN      = $(PYTHON) tools/eqcheck_job.py
