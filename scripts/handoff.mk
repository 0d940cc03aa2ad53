HANDOFF_BUILD ?= $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= 4

handoff_levels = sched_bank limoges_sched
handoff_partitions = $(sort $(foreach level,$(handoff_levels),$($(level)_blocks)))
handoff_logs = $(HANDOFF_BUILD)/logs
handoff_bad = $(HANDOFF_BUILD)/bad
handoff = python3 scripts/handoff.py

# libraries below a level at each corner: the kit's cells, its macros and the hand-off models of
# its blocks
handoff_kit_SS = $(kit_libs)
handoff_kit_TT = $(call kit_corner_libs,TT)
handoff_kit_FF = $(call kit_corner_libs,FF)
handoff_libs = $(foreach corner,SS TT FF,--libs $(corner) "$(strip $(handoff_kit_$(corner)) $(call kit_macro_libs,$(1)) \
  $(foreach block,$($(1)_blocks),$(HANDOFF_BUILD)/$(block)/$(block)_$(corner).lib))")

# $(call handoff_run,COMMAND,LEVEL,FOLDER,LOGS)
handoff_run = $(handoff) $(1) --level $(2) --folder $(3) --work $(4) --threads $(HANDOFF_THREADS) --kit $(FLOW_PLATFORM) \
  $(call handoff_libs,$(2)) $(if $(filter $(2),$(handoff_partitions)),--partition)

# $(call handoff_check,LEVEL,FOLDER,LOGS) reads every view back as an integrator would
handoff_check = $(call handoff_run,check,$(1),$(2),$(3)) --tech-lef $(firstword $(kit_lefs)) \
  --tech-lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt $(addprefix --macro ,$($(1)_macros)) \
  $(foreach block,$($(1)_blocks),--block $(block) $(HANDOFF_BUILD)/$(block)/$(block).gds)

.PHONY: handoff handoff-bad

# views of each level, bank first
$(HANDOFF_BUILD)/%/MANIFEST: $(FLOW_BUILD)/%/final.gds $(FLOW_BUILD)/%/views.done constraints/%.func.sdc \
  constraints/%.shift.sdc signoff/%.toml signoff/%.limits.toml scripts/handoff.py scripts/handoff_sdc.tcl \
  $$(foreach block,$$($$*_blocks),$(HANDOFF_BUILD)/$$(block)/MANIFEST)
	@echo "hand-off views of $*"
	@$(call handoff_run,assemble,$*,$(@D),$(handoff_logs)/$*) --layout $(FLOW_BUILD)/$* --settings signoff/$*.toml \
	  $(addprefix --macro ,$($*_macros)) $(addprefix --block ,$($*_blocks))

handoff: $(foreach level,$(handoff_levels),$(HANDOFF_BUILD)/$(level)/MANIFEST)
	@status=0; \
	$(foreach level,$(handoff_levels),$(call handoff_check,$(level),$(HANDOFF_BUILD)/$(level),$(handoff_logs)/$(level)) || status=1;) \
	exit $$status

# Copies of good hand-offs, each with one fault, are refused. All but the constraints case leave
# out the timing reads, which take minutes on the bank and find nothing in the layout views.
handoff-bad: $(foreach level,$(handoff_levels),$(HANDOFF_BUILD)/$(level)/MANIFEST)
	@$(handoff) spoil --level sched_bank --source $(HANDOFF_BUILD)/sched_bank --target $(handoff_bad)/truncated_lef \
	  --case truncated-lef
	@$(call refused,handoff,$(call handoff_check,sched_bank,$(handoff_bad)/truncated_lef,$(handoff_bad)/logs) --layout-only)
	@$(handoff) spoil --level sched_bank --source $(HANDOFF_BUILD)/sched_bank --target $(handoff_bad)/renamed_gds \
	  --case renamed-gds
	@$(call refused,handoff,$(call handoff_check,sched_bank,$(handoff_bad)/renamed_gds,$(handoff_bad)/logs) --layout-only)
	@$(handoff) spoil --level sched_bank --source $(HANDOFF_BUILD)/sched_bank --target $(handoff_bad)/missing_sram \
	  --case missing-sram
	@$(call refused,handoff,$(call handoff_check,sched_bank,$(handoff_bad)/missing_sram,$(handoff_bad)/logs) --layout-only)
	@$(handoff) spoil --level sched_bank --source $(HANDOFF_BUILD)/sched_bank --target $(handoff_bad)/missing_spef \
	  --case missing-spef
	@$(call refused,handoff,$(call handoff_check,sched_bank,$(handoff_bad)/missing_spef,$(handoff_bad)/logs) --layout-only)
	@$(handoff) spoil --level limoges_sched --source $(HANDOFF_BUILD)/limoges_sched --target $(handoff_bad)/unknown_port \
	  --case unknown-port
	@$(call refused,handoff,$(call handoff_check,limoges_sched,$(handoff_bad)/unknown_port,$(handoff_bad)/logs) \
	  --corners SS --modes func)
