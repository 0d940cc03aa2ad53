flow_saved_goal := $(.DEFAULT_GOAL)

include tools/tools.mk

FLOW_THREADS ?= 4
FLOW_BUILD ?= build
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# slow corner of the kit, regular Vt first
kit_lib_dir = $(FLOW_PLATFORM)/lib/NLDM
kit_vts = RVT LVT SLVT
kit_libs = $(foreach vt,$(kit_vts), \
  $(kit_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(kit_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# fast and typical corners for hold repair and the partition's views
kit_corner_libs = $(foreach vt,$(kit_vts), \
  $(kit_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(kit_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
kit_gds = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
kit_lefs = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin are kept out, so that every register can take a scan flop later.
# The one asynchronous flop stays allowed for the reset synchronizers, which sit off the chains.
# Synthesis also leaves out the scan flops, which come in after the floorplan.
kit_dont_use = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# levels, bank first
rtl_common = rtl/common/limoges_pkg.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv \
  rtl/common/bit_sync.sv rtl/common/reset_sync.sv
BANK_RTL ?= $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))

flow_levels = sched_bank limoges_sched
sched_bank_rtl = $(rtl_common) $(BANK_RTL)
sched_bank_macros = fakeram7_64x256
sched_bank_clocks = clk
limoges_sched_rtl = $(rtl_common) $(BANK_RTL) $(TOP_RTL)
limoges_sched_macros = fakeram_256x128
limoges_sched_blocks = sched_bank

kit_macro_libs = $(foreach macro,$($(1)_macros),$(kit_lib_dir)/$(macro).lib)
macro_libs = $(call kit_macro_libs,$(1)) $(foreach block,$($(1)_blocks),$(FLOW_BUILD)/$(block)/$(block)_$(2).lib)
macro_gds = $(foreach block,$($(1)_blocks),$(FLOW_BUILD)/$(block)/final.gds)
macro_lefs = $(foreach macro,$($(1)_macros),$(FLOW_PLATFORM)/lef/$(macro).lef) \
  $(foreach block,$($(1)_blocks),$(FLOW_BUILD)/$(block)/$(block).lef)
block_views = $(foreach block,$($(1)_blocks),$(FLOW_BUILD)/$(block)/views.done)

.SECONDEXPANSION:

# synthesis
$(FLOW_BUILD)/%/synth.v: $$($$*_rtl) constraints/%.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of $*"
	@SYNTH_LIBS="$(strip $(kit_libs))" MACRO_LIBS="$(strip $(call kit_macro_libs,$*))" \
	  DONT_USE="$(kit_dont_use) SDF*" BLACKBOXES="$($*_blocks)" FLOW_THREADS=$(FLOW_THREADS) \
	  $(SYNTHESIZE) $* constraints/$*.func.sdc $(@D) $($*_rtl) > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; false)

# layout stages, each from the database of the one before
layout_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_PLATFORM=$(FLOW_PLATFORM) \
  FLOW_LIBS="$(strip $(kit_libs) $(call macro_libs,$(1),SS))" \
  FLOW_FAST_LIBS="$(strip $(call kit_corner_libs,FF) $(call macro_libs,$(1),FF))" \
  FLOW_TYPICAL_LIBS="$(strip $(call kit_corner_libs,TT) $(call macro_libs,$(1),TT))" \
  FLOW_LEFS="$(strip $(kit_lefs) $(call macro_lefs,$(1)))" \
  FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth.v FLOW_DONT_USE="$(kit_dont_use)"
layout_run = echo "$(2) of $(1)$(subst _, ,$(4))"; $(3) $(layout_env) $(LAYOUT) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(2)$(4).log 2>&1 \
  || (tail -30 $(FLOW_BUILD)/$(1)/$(2)$(4).log; false)
flow_scripts = flow/common.tcl flow/$$*.tcl

$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/synth.v $$(call block_views,$$*) flow/floorplan.tcl $(flow_scripts) \
  constraints/%.func.sdc
	@$(call layout_run,$*,floorplan)

$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/floorplan.odb flow/scan_swap.tcl $(flow_scripts)
	@$(call layout_run,$*,scan_swap)

$(FLOW_BUILD)/%/global.odb: $(FLOW_BUILD)/%/scan.odb flow/global_place.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,global_place)

$(FLOW_BUILD)/%/stitched.odb: $(FLOW_BUILD)/%/global.odb flow/scan_stitch.tcl $(flow_scripts)
	@$(call layout_run,$*,scan_stitch)

$(FLOW_BUILD)/%/placed.odb: $(FLOW_BUILD)/%/stitched.odb flow/detail_place.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,detail_place)

$(FLOW_BUILD)/%/timing_func.rpt: $(FLOW_BUILD)/%/placed.odb flow/report_timing.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,report_timing,FLOW_MODE=func,_func)

$(FLOW_BUILD)/%/timing_shift.rpt: $(FLOW_BUILD)/%/placed.odb flow/report_timing.tcl $(flow_scripts) constraints/%.shift.sdc
	@$(call layout_run,$*,report_timing,FLOW_MODE=shift,_shift)

# clock tree, routing and the final layout
$(FLOW_BUILD)/%/clock_tree.odb: $(FLOW_BUILD)/%/placed.odb flow/clock_tree.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,clock_tree)

$(FLOW_BUILD)/%/shift_hold.odb: $(FLOW_BUILD)/%/clock_tree.odb flow/shift_hold.tcl $(flow_scripts) constraints/%.shift.sdc
	@$(call layout_run,$*,shift_hold)

$(FLOW_BUILD)/%/routed.odb: $(FLOW_BUILD)/%/shift_hold.odb flow/route.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,route)

# the last timing misses, mended on the routed database
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco_shift.odb flow/eco.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,eco)

$(FLOW_BUILD)/%/eco_shift.odb: $(FLOW_BUILD)/%/routed.odb flow/eco_shift.tcl $(flow_scripts) constraints/%.shift.sdc
	@$(call layout_run,$*,eco_shift)

$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/eco.odb flow/finish.tcl $(flow_scripts) constraints/%.func.sdc
	@$(call layout_run,$*,finish)

# the layout with every cell's own drawing, hardened levels included, and the SRAMs as empty cells
$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb flow/gds.py $$(call macro_gds,$$*)
	@echo "GDS of $*"
	@klayout -zz -r flow/gds.py -rd tech=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(strip $(kit_lefs) $(call macro_lefs,$*))" -rd layout_def=$(FLOW_BUILD)/$*/final.def \
	  -rd gds="$(strip $(kit_gds) $(call macro_gds,$*))" -rd black_boxes="$($*_macros)" \
	  -rd out=$@.part > $(FLOW_BUILD)/$*/gds.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/$*/gds.log; false)
	@mv $@.part $@

# views of a hardened level for its parent, one corner a run
view_libs_SS = $(kit_libs) $(call macro_libs,$(1),SS)
view_libs_TT = $(call kit_corner_libs,TT) $(call macro_libs,$(1),TT)
view_libs_FF = $(call kit_corner_libs,FF) $(call macro_libs,$(1),FF)
$(FLOW_BUILD)/%/views.done: $(FLOW_BUILD)/%/final.odb flow/views.tcl $(flow_scripts) constraints/%.func.sdc
	@$(foreach corner,SS TT FF,$(call layout_run,$*,views,FLOW_VIEW_CORNER=$(corner) FLOW_VIEW_LIBS="$(strip $(call view_libs_$(corner),$*))",_$(corner)) &&) true
	@touch $@

# pictures of the placed and the final layout, from the DEF
$(FLOW_BUILD)/%/placed.png: $(FLOW_BUILD)/%/placed.odb flow/picture.tcl
	@echo "picture of $* placed"
	@$(call layout_env,$*) FLOW_PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init \
	  flow/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1 || (tail -30 $(FLOW_BUILD)/$*/picture.log; false)

$(FLOW_BUILD)/%/final.png: $(FLOW_BUILD)/%/final.odb flow/picture.tcl
	@echo "picture of $* final"
	@$(call layout_env,$*) FLOW_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init \
	  flow/picture.tcl > $(FLOW_BUILD)/$*/picture_final.log 2>&1 || (tail -30 $(FLOW_BUILD)/$*/picture_final.log; false)

# netlist of the placed layout
$(FLOW_BUILD)/%/placed.v: $(FLOW_BUILD)/%/placed.odb flow/write_netlist.tcl $(flow_scripts)
	@$(call layout_run,$*,write_netlist)

# the placed netlist against the RTL, with scan shift held off and the chain outputs left out
equivalence_run = $(EQUIVALENCE) --top $(1) --netlist $(FLOW_BUILD)/$(1)/placed.v --hints $(FLOW_BUILD)/$(1)/stages \
  --work $(FLOW_BUILD)/$(1)/$(2) --threads $(FLOW_THREADS) $(addprefix --clock ,$($(1)_clocks)) \
  --hold scan_en=0 --remove-port scan_so $(addprefix --lib ,$(kit_libs) $(call macro_libs,$(1),SS)) $(3) \
  $($(1)_rtl) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1

$(FLOW_BUILD)/%/equivalence.rpt: $(FLOW_BUILD)/%/placed.v $$($$*_rtl) tools/equivalence.py
	@echo "equivalence of $*"
	@$(call equivalence_run,$*,equivalence,--report $@) || (tail -30 $(FLOW_BUILD)/$*/equivalence.log; false)
	@cat $@

# each level's floorplan, pins, macros and chains against its settings
check_floorplan = python3 scripts/check_floorplan.py --lef $(strip $(kit_lefs) $(call macro_lefs,$(1)))
$(FLOW_BUILD)/%/floorplan_check.txt: $(FLOW_BUILD)/%/placed.odb scripts/check_floorplan.py flow/%.tcl \
  signoff/%.limits.toml $$(call block_views,$$*)
	@$(call check_floorplan,$*) --settings flow/$*.tcl --def $(FLOW_BUILD)/$*/placed.def \
	  --netlist $(FLOW_BUILD)/$*/synth.v --limits signoff/$*.limits.toml > $@.part \
	  || (cat $@.part; rm $@.part; false)
	@mv $@.part $@
	@cat $@

.PHONY: synth floorplan place check-floorplan check-floorplan-bad check-floorplan-top-bad equivalence-sched_bank equivalence-bad
.PHONY: $(foreach level,$(flow_levels),synth-$(level) floorplan-$(level) place-$(level) layout-$(level))

$(foreach level,$(flow_levels),synth-$(level)): synth-%: $(FLOW_BUILD)/%/synth.v
$(foreach level,$(flow_levels),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/floorplan.odb
$(foreach level,$(flow_levels),place-$(level)): place-%: $(FLOW_BUILD)/%/timing_func.rpt $(FLOW_BUILD)/%/timing_shift.rpt \
  $(FLOW_BUILD)/%/placed.png
$(foreach level,$(flow_levels),layout-$(level)): layout-%: $(FLOW_BUILD)/%/final.gds $(FLOW_BUILD)/%/final.png
layout-sched_bank: $(FLOW_BUILD)/sched_bank/views.done
$(foreach level,$(flow_levels),place-$(level)): place-%: $(FLOW_BUILD)/%/floorplan_check.txt

synth: $(foreach level,$(flow_levels),synth-$(level))
floorplan: $(foreach level,$(flow_levels),floorplan-$(level))
place: $(foreach level,$(flow_levels),place-$(level))
check-floorplan: $(foreach level,$(flow_levels),$(FLOW_BUILD)/$(level)/floorplan_check.txt)
equivalence-sched_bank: $(FLOW_BUILD)/sched_bank/equivalence.rpt

# the checker passes a small good layout and refuses the same layout with a mirrored macro
floorplan_case = tests/cases/floorplan
check-floorplan-bad:
	@$(call check_floorplan,sched_bank) --settings $(floorplan_case)/settings.tcl --netlist $(floorplan_case)/netlist.v \
	  --def $(floorplan_case)/good.def
	@if $(call check_floorplan,sched_bank) --settings $(floorplan_case)/settings.tcl --netlist $(floorplan_case)/netlist.v \
	  --def $(floorplan_case)/bad.def; then \
	  echo "check_floorplan passed a faulty layout"; false; \
	else \
	  echo "check_floorplan refused the faulty layout, as it should"; \
	fi

# and refuses the placed top with its notch corner one site west of the middle
check-floorplan-top-bad: $(FLOW_BUILD)/limoges_sched/floorplan_check.txt
	@python3 scripts/shift_notch.py --sites 1 $(FLOW_BUILD)/limoges_sched/placed.def $(FLOW_BUILD)/limoges_sched/notch_bad.def
	@if $(call check_floorplan,limoges_sched) --settings flow/limoges_sched.tcl --netlist $(FLOW_BUILD)/limoges_sched/synth.v \
	  --def $(FLOW_BUILD)/limoges_sched/notch_bad.def --limits signoff/limoges_sched.limits.toml | grep "^FAIL notch corner"; then \
	  echo "check_floorplan refused the shifted notch, as it should"; \
	else \
	  echo "check_floorplan passed a shifted notch"; false; \
	fi

# the check refuses the placed bank with one gate changed
equivalence-bad: $(FLOW_BUILD)/sched_bank/placed.v
	@echo "equivalence of sched_bank with one gate changed"
	@$(call equivalence_run,sched_bank,equivalence_bad,--change-gate); \
	case $$? in \
	  0) echo "the check passed a netlist with a changed gate"; false ;; \
	  1) grep -h "^changed gate\|^exit" $(FLOW_BUILD)/sched_bank/equivalence_bad.log; \
	     echo "the check refused the changed netlist, as it should" ;; \
	  *) tail -30 $(FLOW_BUILD)/sched_bank/equivalence_bad.log; false ;; \
	esac

.PRECIOUS: $(foreach stage,synth.v floorplan.odb scan.odb global.odb stitched.odb placed.odb placed.v clock_tree.odb shift_hold.odb routed.odb eco.odb eco_shift.odb final.odb final.gds,$(FLOW_BUILD)/%/$(stage))

.DEFAULT_GOAL := $(flow_saved_goal)
.SECONDARY:
