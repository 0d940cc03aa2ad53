.DEFAULT_GOAL := help

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 4

include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/handoff.mk

levels = sched_bank limoges_sched

.PHONY: help bench early ci signoff layout

help:
	@echo "make model            model-check the ordering rules (outside CI)"
	@echo "make synth            synthesize both levels"
	@echo "make place-sched_bank floorplan, scan and placement of the bank, with reports and picture"
	@echo "make bench            testbench, mutant and design checks of each level"
	@echo "make early            constraint checks of each level before routing"
	@echo "make layout           both levels to GDS and their views, bank first"
	@echo "make signoff          layout, the sign-off command on each level, then the project's own checks"
	@echo "make handoff          hand-off views of both levels, each read back as an integrator would"
	@echo "make ci               what continuous integration runs"

# testbench, design and lock checks of each level
bench: bench-sched_bank bench-limoges_sched


# constraints of each level against its limits
early: $(FLOW_BUILD)/sched_bank/placed.def $(FLOW_BUILD)/limoges_sched/synth.v
	$(SIGNOFF) run signoff/sched_bank.toml --early $(FLOW_BUILD)/sched_bank/placed.def -j $(JOBS) --out build/signoff/sched_bank.early
	$(SIGNOFF) run signoff/limoges_sched.toml --early $(FLOW_BUILD)/limoges_sched/synth.v -j $(JOBS) --out build/signoff/limoges_sched.early

ci: bench place-sched_bank check-floorplan-bad early

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/$*.bench

# every level from its RTL to GDS, then the sign-off command on each, bank first, and the project's
# own checks on the results
layout: layout-sched_bank layout-limoges_sched

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs
SIGNOFF_FLAGS ?=

signoff: layout
	$(SIGNOFF) run signoff/sched_bank.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/sched_bank
	$(SIGNOFF) run signoff/limoges_sched.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/limoges_sched
	$(MAKE) own-checks
