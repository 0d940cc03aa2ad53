POPPY ?= poppy

# $(call FOUR_STATE_RUN,FILE_LIST,TOP,SEED) builds and runs a bench in four states and exits 1 on $error
FOUR_STATE_RUN = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
