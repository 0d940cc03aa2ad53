GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(SYNTHESIZE) TOP SDC OUT_DIR RTL...
SYNTH_EFFORT ?= medium
SYNTHESIZE = SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) tools/synth.tcl

# $(LAYOUT) SCRIPT
LAYOUT_EFFORT ?= normal
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -effort $(LAYOUT_EFFORT)
