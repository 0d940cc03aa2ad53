include tools/checks.mk

CHECK_THREADS ?= 4
CHECK_BUILD ?= $(FLOW_BUILD)/own_checks
SIGNOFF_BUILD ?= build/signoff

# layout files of both levels, the final ones unless CHECK_STAGE names another stage
CHECK_STAGE ?= final
bank_build = $(FLOW_BUILD)/sched_bank
top_build = $(FLOW_BUILD)/limoges_sched
BANK_DEF ?= $(bank_build)/$(CHECK_STAGE).def
BANK_NETLIST ?= $(bank_build)/$(CHECK_STAGE).v
BANK_CHAINS ?= $(bank_build)/scan_chains.txt
BANK_LEF ?= $(bank_build)/sched_bank.lef
# the kit has one set of extraction rules, so one SPEF serves both corners
BANK_SPEF ?= $(bank_build)/$(CHECK_STAGE).spef
TOP_DEF ?= $(top_build)/$(CHECK_STAGE).def
TOP_NETLIST ?= $(top_build)/$(CHECK_STAGE).v
TOP_CHAINS ?= $(top_build)/scan_chains.txt
TOP_SPEF ?= $(top_build)/$(CHECK_STAGE).spef
BENCH_LOGS ?= $(SIGNOFF_BUILD)/limoges_sched/bench

# Flat timing reads both levels' SPEF. FLAT_NO_SPEF=1 times a layout that has none yet, and
# own-checks never sets it.
FLAT_NO_SPEF ?=

# limits of the specification
SLVT_LIMIT = 28
UTILIZATION_TARGET = 54
UTILIZATION_BAND = 2
CHANNEL_LIMIT = 12
IR_LIMIT = 3
LATENCY_LIMIT = 11
# the top's 65% of the 1111 ps period on each bank link, as in the bank's port budget
LINK_SHARE = 722

check_lefs = $(kit_lefs) $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
check_cases = tests/cases

# $(call refused,NAME,COMMAND) passes only when COMMAND exits non-zero with a FAIL verdict for NAME
refused = out=$$($(2) 2>&1); status=$$?; echo "$$out" | grep -E '^(FAIL|PASS) '; \
  if [ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL $(1): '; then \
    echo "$(1) refused the bad case, as it should"; \
  else \
    echo "$(1) passed a bad case or gave no verdict (exit $$status)"; false; \
  fi

.PHONY: own-checks own-checks-bad layout-checks-bad
.PHONY: scan-shift scan-shift-top x-check slvt-share utilization channels ir-sum latency-bank flat-timing link-share gate-sim
.PHONY: scan-shift-bad scan-shift-top-bad x-check-bad slvt-share-bad utilization-bad channels-bad ir-sum-bad latency-bank-bad \
  flat-timing-bad link-share-bad gate-sim-bad

own-checks: override CHECK_STAGE = final
own-checks: override FLAT_NO_SPEF =
own-checks: scan-shift scan-shift-top x-check slvt-share utilization channels ir-sum latency-bank flat-timing link-share \
  gate-sim check-floorplan

# bad cases that need only committed files, as continuous integration runs them
own-checks-bad: scan-shift-bad scan-shift-top-bad x-check-bad slvt-share-bad utilization-bad channels-bad ir-sum-bad \
  latency-bank-bad flat-timing-bad link-share-bad

# bad cases made from a built layout, run after make layout
layout-checks-bad: override CHECK_STAGE = final
layout-checks-bad: gate-sim-bad check-floorplan-top-bad

# scan shift through the bank's chains
scan_shift = python3 scripts/scan_shift.py --cells $(FLOW_PLATFORM)/verilog/stdcell \
  --models sim/models/fakeram7_64x256.sv --bench tests/scan_shift/scan_shift_tb.sv

scan-shift:
	@$(scan_shift) --netlist $(BANK_NETLIST) --chains $(BANK_CHAINS) --work $(CHECK_BUILD)/scan_shift

scan-shift-bad:
	@$(scan_shift) --netlist $(check_cases)/scan_shift/good.v --chains $(check_cases)/scan_shift/chains.txt \
	  --work $(CHECK_BUILD)/scan_shift_good
	@$(call refused,scan-shift,$(scan_shift) --netlist $(check_cases)/scan_shift/bad.v \
	  --chains $(check_cases)/scan_shift/chains.txt --work $(CHECK_BUILD)/scan_shift_bad)

# scan shift through the top's chains with the banks linked, against the integration notes
scan_shift_top = python3 scripts/scan_shift.py --cells $(FLOW_PLATFORM)/verilog/stdcell \
  --models sim/models/fakeram_256x128.sv sim/models/fakeram7_64x256.sv --bench tests/scan_shift/scan_shift_tb.sv \
  --define SCAN_SHIFT_TOP --top limoges_sched --name scan-shift-top --work $(CHECK_BUILD)/$(1) \
  --list $(CHECK_BUILD)/$(1)/files.f --command "$(call FOUR_STATE_RUN,$(CHECK_BUILD)/$(1)/files.f,scan_shift_tb,1)"
scan_shift_top_case = --chains $(check_cases)/scan_shift/top_chains.txt --block $(check_cases)/scan_shift/bank.v \
  --block-chains $(check_cases)/scan_shift/bank_chains.txt --notes $(check_cases)/scan_shift/notes.rst

scan-shift-top:
	@$(call scan_shift_top,scan_shift_top) --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) --block $(BANK_NETLIST) \
	  --block-chains $(BANK_CHAINS) --notes doc/integration.rst

scan-shift-top-bad:
	@$(call scan_shift_top,scan_shift_top_good) --netlist $(check_cases)/scan_shift/top.v $(scan_shift_top_case)
	@$(call refused,scan-shift-top,$(call scan_shift_top,scan_shift_top_swapped) \
	  --netlist $(check_cases)/scan_shift/top_swapped.v $(scan_shift_top_case))

# unknown control outputs of the top's RTL after reset
x_check_files = --design designs/limoges_sched.json --extra $(sort $(wildcard sim/models/*.sv)) tests/xcheck/xcheck_tb.sv
x_check = python3 scripts/x_check.py --list $(CHECK_BUILD)/$(1)/files.f --log $(CHECK_BUILD)/$(1)/run.log \
  --command "$(call FOUR_STATE_RUN,$(CHECK_BUILD)/$(1)/files.f,$(2),1)"

x-check:
	@$(call x_check,x_check,xcheck_tb) $(x_check_files)

x-check-bad:
	@$(call refused,x-check,$(call x_check,x_check_bad,early_reset_tb) $(x_check_files) \
	  $(check_cases)/x_check/early_reset_tb.sv)

# SLVT share at each level
slvt_share = python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) --lef $(check_lefs)

slvt-share:
	@$(slvt_share) $(BANK_LEF) --level sched_bank $(BANK_DEF) --level limoges_sched $(TOP_DEF)

slvt-share-bad:
	@$(call refused,slvt-share,$(slvt_share) --level sched_bank $(check_cases)/slvt_share/over.v)

# the bank's utilization
utilization = python3 scripts/utilization.py --lef $(check_lefs) --target $(UTILIZATION_TARGET) --band $(UTILIZATION_BAND)

utilization:
	@$(utilization) --def $(BANK_DEF) --settings flow/sched_bank.tcl

utilization-bad:
	@$(call refused,utilization,$(utilization) --def $(check_cases)/utilization/sparse.def \
	  --settings $(check_cases)/utilization/settings.tcl)

# channels between the banks at the top
channels = python3 scripts/channels.py --partition 'u_bank*' --count 4 --limit $(CHANNEL_LIMIT)

channels:
	@$(channels) --lef $(check_lefs) $(BANK_LEF) --def $(TOP_DEF)

channels-bad:
	@$(channels) --lef $(check_lefs) $(check_cases)/channels/bank.lef --def $(check_cases)/channels/good.def
	@$(call refused,channels,$(channels) --lef $(check_lefs) $(check_cases)/channels/bank.lef \
	  --def $(check_cases)/channels/bad.def)

# static IR drop per rail, bank and top added
ir_sum = python3 scripts/ir_sum.py --limit $(IR_LIMIT) --level sched_bank $(1) --level limoges_sched $(2)

ir-sum:
	@$(call ir_sum,$(SIGNOFF_BUILD)/sched_bank/report.json,$(SIGNOFF_BUILD)/limoges_sched/report.json)

ir-sum-bad:
	@$(call ir_sum,$(check_cases)/ir_sum/bank.json,$(check_cases)/ir_sum/top.json)
	@$(call refused,ir-sum,$(call ir_sum,$(check_cases)/ir_sum/bank.json,$(check_cases)/ir_sum/top_high.json))
	@$(call refused,ir-sum,$(call ir_sum,$(check_cases)/ir_sum/bank.json,$(check_cases)/ir_sum/top_no_vss.json))

# dequeue latency of each bank in the top testbench's runs
latency_bank = python3 scripts/latency_bank.py --banks 4 --limit $(LATENCY_LIMIT) --logs

latency-bank:
	@$(latency_bank) $(BENCH_LOGS)

latency-bank-bad:
	@$(latency_bank) $(check_cases)/latency_bank/good
	@$(call refused,latency-bank,$(latency_bank) $(check_cases)/latency_bank/over)
	@$(call refused,latency-bank,$(latency_bank) $(check_cases)/latency_bank/missing)

# setup and hold across the bank links with both levels linked flat
flat_timing = python3 scripts/flat_timing.py --sdc constraints/limoges_sched.func.sdc --lib-dir $(FLOW_PLATFORM)/lib/NLDM \
  --macro fakeram7_64x256 --macro fakeram_256x128 --script scripts/flat_timing.tcl --threads $(CHECK_THREADS)

flat-timing:
	@$(flat_timing) --top-netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) --top-spef '$(TOP_SPEF)' \
	  --bank-spef '$(BANK_SPEF)' $(if $(FLAT_NO_SPEF),--no-spef) --work $(CHECK_BUILD)/flat_timing

flat-timing-bad:
	@$(call refused,flat-timing,$(flat_timing) --top-netlist $(check_cases)/flat_timing/top.v \
	  --bank-netlist $(check_cases)/flat_timing/bank.v --top-spef none --bank-spef none --no-spef \
	  --work $(CHECK_BUILD)/flat_timing_bad)
	@$(call refused,flat-timing,$(flat_timing) --top-netlist $(check_cases)/flat_timing/top.v \
	  --bank-netlist $(check_cases)/flat_timing/bank.v --top-spef $(check_cases)/flat_timing/missing_{corner}.spef \
	  --bank-spef $(check_cases)/flat_timing/missing_{corner}.spef --work $(CHECK_BUILD)/flat_timing_bad)

# the top's part of each bank link path against the bank's port budget, both levels linked flat
link_share = python3 scripts/link_share.py --sdc constraints/limoges_sched.func.sdc --lib-dir $(FLOW_PLATFORM)/lib/NLDM \
  --macro fakeram7_64x256 --macro fakeram_256x128 --script scripts/link_share.tcl --share $(LINK_SHARE) \
  --threads $(CHECK_THREADS)

link-share:
	@$(link_share) --top-netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) --top-spef '$(TOP_SPEF)' \
	  --bank-spef '$(BANK_SPEF)' $(if $(FLAT_NO_SPEF),--no-spef) --work $(CHECK_BUILD)/link_share

# The long case must be refused for both of its long links, not for a run that could not start.
link-share-bad:
	@$(call refused,link-share,$(link_share) --top-netlist $(check_cases)/link_share/top.v \
	  --bank-netlist $(check_cases)/link_share/bank.v --top-spef none --bank-spef none --no-spef \
	  --work $(CHECK_BUILD)/link_share_long)
	@grep -q '^faults: u_bank1 up over by [0-9.]* ps, u_bank2 down over by [0-9.]* ps$$' \
	  $(CHECK_BUILD)/link_share_long/SS.log || { echo "link-share refused the long case for another cause"; false; }
	@$(call refused,link-share,$(link_share) --top-netlist $(check_cases)/link_share/top.v \
	  --bank-netlist $(check_cases)/link_share/bank.v --top-spef $(check_cases)/link_share/missing.spef \
	  --bank-spef $(check_cases)/link_share/missing.spef --work $(CHECK_BUILD)/link_share_missing)

# the top testbench on the top's synthesized and layout netlists, each bank as its own netlist
TOP_SYNTH_NETLIST ?= $(top_build)/synth.v
BANK_SYNTH_NETLIST ?= $(bank_build)/synth.v
gate_sim = python3 scripts/gate_sim.py --design designs/limoges_sched.json --cells $(FLOW_PLATFORM)/verilog/stdcell \
  --models sim/models/fakeram_256x128.sv sim/models/fakeram7_64x256.sv --threads $(CHECK_THREADS)
gate_sim_inverted = $(CHECK_BUILD)/gate_sim_bad/synth.v

gate-sim:
	@$(gate_sim) --run '+test=edges +seed=11' --run '+test=resets +seed=8' \
	  --netlist synth $(TOP_SYNTH_NETLIST) $(BANK_SYNTH_NETLIST) \
	  --netlist $(CHECK_STAGE) $(TOP_NETLIST) $(BANK_NETLIST) --work $(CHECK_BUILD)/gate_sim

# A missing netlist is synthesized first. Neither is a prerequisite, because a newer RTL file must
# not start synthesis over a netlist that is there. The netlist and run stand in the verdict name,
# so that a build that fails is not taken as a refusal.
gate-sim-bad:
	@for netlist in $(TOP_SYNTH_NETLIST) $(BANK_SYNTH_NETLIST); do \
	  [ -f $$netlist ] || $(MAKE) --no-print-directory $$netlist || exit 1; done
	@mkdir -p $(dir $(gate_sim_inverted))
	@sed -f $(check_cases)/gate_sim/test_mode_inverted.sed $(TOP_SYNTH_NETLIST) > $(gate_sim_inverted)
	@if cmp -s $(TOP_SYNTH_NETLIST) $(gate_sim_inverted); then echo "no test_mode port in $(TOP_SYNTH_NETLIST)"; false; fi
	@$(call refused,gate-sim: test_mode_inverted edges,$(gate_sim) --run '+test=edges +seed=11' \
	  --netlist test_mode_inverted $(gate_sim_inverted) $(BANK_SYNTH_NETLIST) --work $(CHECK_BUILD)/gate_sim_bad)
