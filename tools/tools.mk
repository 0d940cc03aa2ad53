GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(SYNTHESIZE) TOP SDC OUT_DIR RTL...
SYNTH_EFFORT ?= medium
SYNTHESIZE = SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) tools/synth.tcl

# $(LAYOUT) SCRIPT
LAYOUT_EFFORT ?= normal
LAYOUT = FLOW_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -effort $(LAYOUT_EFFORT)

# $(EQUIVALENCE) --top T --netlist NETLIST --hints STAGES --work DIR --lib LIB.. --clock CLK.. [options] RTL...
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE = python3 tools/equivalence.py --gatesyn $(GATESYN) --eqcheck $(EQCHECK) --budget $(EQUIVALENCE_BUDGET)

.PHONY: eqcheck-sched_bank eqcheck-bad
eqcheck-sched_bank: equivalence-sched_bank
eqcheck-bad: equivalence-bad
