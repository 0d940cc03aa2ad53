ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/bank_rtl/sim
TEST ?= phases
SEED ?= 1
SEEDS ?= 1 2 3 4
TESTS ?= workload phases capacity sublists merges eligibility positions late resets mixed scrub busy_idle tail_stream tail_merge \
  stream_merge split_run tail_pair merge_release
LONG ?= 420000
JOBS ?= 4

SOURCES := \
  $(ROOT)/rtl/common/limoges_pkg.sv \
  $(ROOT)/rtl/common/clock_gate.sv \
  $(wildcard $(ROOT)/sim/models/*.sv) \
  $(wildcard $(ROOT)/rtl/bank/*.sv) \
  $(ROOT)/tests/bank/sched_bank_tb.sv

BENCH := $(BUILD)/sched_bank_tb

.PHONY: all run seeds long clean

all: $(BENCH)

$(BENCH): $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 -CFLAGS -O2 -j $(JOBS) \
	  -I$(ROOT)/rtl/common $(SOURCES) --top-module sched_bank_tb -Mdir $(BUILD) -o sched_bank_tb

run: $(BENCH)
	$(BENCH) +verilator+quiet +test=$(TEST) +seed=$(SEED)

# each test and seed runs on its own, so a failure names both
seeds: $(BENCH)
	@fail=0; for t in $(TESTS); do for s in $(SEEDS); do \
	  if $(BENCH) +verilator+quiet +test=$$t +seed=$$s | grep -q "^BENCH PASS"; then \
	    echo "$$t seed $$s passed"; \
	  else echo "$$t seed $$s failed"; fail=1; fi; \
	done; done; exit $$fail

long: $(BENCH)
	$(BENCH) +verilator+quiet +test=long +seed=$(SEED) +long=$(LONG)
	$(BENCH) +verilator+quiet +test=starve +seed=$(SEED)
	$(BENCH) +verilator+quiet +test=cold +seed=$(SEED)

clean:
	rm -rf $(BUILD)
