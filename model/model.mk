MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

.PHONY: model model-literal

model: $(MODEL_BUILD)/link.pass $(MODEL_BUILD)/pipeline.pass $(MODEL_BUILD)/crowded.pass

$(MODEL_BUILD):
	mkdir -p $@

# the pipeline model at four entries a bank, every entry eligible
$(MODEL_BUILD)/crowded.m: model/pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  BANK_LIMIT: 3;/  BANK_LIMIT: 4;/' -e 's/^  TIMES: 4;/  TIMES: 1;/' $< > $@
	grep -q '^  BANK_LIMIT: 4;' $@
	grep -q '^  TIMES: 1;' $@

# generate, compile and run one checker
define model_checker
$(MODEL_BUILD)/$(1).c: $(2) model/model.mk | $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $$@ $(2)

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	cc -O2 -mcx16 -o $$@ $$< -lpthread
endef

define model_pass
$(call model_checker,$(1),$(2))

$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@echo "model $(1)"
	@timeout $(MODEL_LIMIT) $$< > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model $(1) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  tail -n 80 $(MODEL_BUILD)/$(1).log; exit 1; fi
	@grep 'rules fired in' $(MODEL_BUILD)/$(1).log
	@touch $$@
endef

# a proposed change switched off must give a counterexample
define model_literal
$(MODEL_BUILD)/$(1)-$(2).m: $(3) | $(MODEL_BUILD)
	sed -e 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	grep -q '^  $(2): false;' $$@

$(call model_checker,$(1)-$(2),$(MODEL_BUILD)/$(1)-$(2).m)

$(MODEL_BUILD)/$(1)-$(2).found: $(MODEL_BUILD)/$(1)-$(2)
	@rm -f $$@
	@timeout $(MODEL_LIMIT) $$< > $(MODEL_BUILD)/$(1)-$(2).log 2>&1; status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$(1)-$(2).log; then \
	  echo "model $(1) without $(2) found no counterexample"; exit 1; fi
	@echo "model $(1) without $(2): $$$$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1)-$(2).log | tail -n 1 | sed 's/^[[:space:]]*//')"
	@touch $$@

model-literal: $(MODEL_BUILD)/$(1)-$(2).found
endef

$(eval $(call model_pass,link,model/link.m))
$(eval $(call model_pass,pipeline,model/pipeline.m))
$(eval $(call model_pass,crowded,$(MODEL_BUILD)/crowded.m))

$(eval $(call model_literal,link,QUEUE_BEHIND_SPLIT,model/link.m))
$(eval $(call model_literal,link,SEEN_AFTER_BUSY,model/link.m))
$(eval $(call model_literal,link,SPACING_AT_EFFECTIVE,model/link.m))
$(eval $(call model_literal,pipeline,EXTRACT_BYPASS,model/pipeline.m))
$(eval $(call model_literal,pipeline,TRACK_HELD,model/pipeline.m))
$(eval $(call model_literal,pipeline,RECORD_MIN_RANK,model/pipeline.m))
$(eval $(call model_literal,crowded,LATE_INSERT_SEARCH,$(MODEL_BUILD)/crowded.m))
$(eval $(call model_literal,crowded,PARK_SPLIT,$(MODEL_BUILD)/crowded.m))
$(eval $(call model_literal,crowded,QUEUE_INSERTS,$(MODEL_BUILD)/crowded.m))
