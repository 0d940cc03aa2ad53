ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/bank_rtl/sim
SEED ?= 1
SEEDS ?= 1 2 3 4 5 6 7 8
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
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 --x-assign fast --x-initial fast -CFLAGS -O2 -j $(JOBS) \
	  -I$(ROOT)/rtl/common $(SOURCES) --top-module sched_bank_tb -Mdir $(BUILD) -o sched_bank_tb

run: $(BENCH)
	$(BENCH) +verilator+quiet +seed=$(SEED)

# each seed runs on its own, so a failure names its seed
seeds: $(BENCH)
	@fail=0; for s in $(SEEDS); do \
	  if $(BENCH) +verilator+quiet +seed=$$s | grep -q "^BENCH PASS"; then echo "seed $$s passed"; \
	  else echo "seed $$s failed"; fail=1; fi; \
	done; exit $$fail

long: $(BENCH)
	$(BENCH) +verilator+quiet +seed=$(SEED) +long=$(LONG)

clean:
	rm -rf $(BUILD)
