# Layout of both levels through placement: the stock flow scripts on laypnr

FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_EXE      ?= $(shell command -v laypnr)
VIEWER_EXE      ?= $(shell command -v openroad)
LAYOUT_CORES    ?= 4
LAYOUT_TIMEOUT  ?= 3h
DONT_USE_LIST   ?= $(or $(DONT_USE_FILE),build/lib/dont_use.txt)
LAYOUT_LEVELS   := mqe_bank mqe_engine

# DFFHQx4 has no scan twin, and the platform otherwise maps registers to it
LAYOUT_DONT_USE  = $(strip $(shell cat $(DONT_USE_LIST) 2>/dev/null) DFFHQx4_ASAP7_75t_*)

# laypnr's repairs also buffer nets into and over hardened blocks against
# switching neighbours, which no limit of the sign-off asks for: 6,108
# buffers at the top's global route in r07. The floorplan's closing hook
# turns these cures off in the database, where later stages find it.
LAYOUT_FLOORPLAN_HOOK := tools/floorplan_parts.tcl

# Stages and the flow variables that name each stage's own scripts
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
                 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
                 3_4_place_resized 3_5_place_dp
HOOKS.1_synth               := PRE_SYNTH_TCL POST_SYNTH_TCL LAYER_PARASITICS_FILE
HOOKS.2_1_floorplan         := PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS
HOOKS.2_2_floorplan_macro   := PRE_MACRO_PLACE_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL
HOOKS.2_3_floorplan_tapcell := PRE_TAPCELL_TCL TAPCELL_TCL POST_TAPCELL_TCL
HOOKS.2_4_floorplan_pdn     := PRE_PDN_TCL PDN_TCL POST_PDN_TCL
HOOKS.3_1_place_gp_skip_io  := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
HOOKS.3_2_place_iop         := PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL
HOOKS.3_3_place_gp          := PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
HOOKS.3_4_place_resized     := PRE_RESIZE_TCL POST_RESIZE_TCL
HOOKS.3_5_place_dp          := PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL

# Inputs of the first stage besides netlist, constraints, settings and cell list
INPUTS.mqe_bank   :=
INPUTS.mqe_engine  = $(wildcard $(mqe_bank_WORK)/abstract/*)

# Files that a stage reads. $(1) is the level, $(2) the stage. The flow
# itself goes by file dates, so a stage whose inputs changed in content is
# removed, and the flow starts again from there.
hook_file = $(shell sed -n 's|^export $(3) *= *$$(dir $$(DESIGN_CONFIG))|flow/$(1)/|p' flow/$(1)/config.mk)
stage_inputs = $(foreach hook,$(HOOKS.$(2)),$(call hook_file,$(1),$(2),$(hook))) \
  $(if $(filter 2_1_floorplan,$(2)),$(LAYOUT_FLOORPLAN_HOOK)) \
  $(if $(filter 1_synth,$(2)),$($(1)_RESULTS)/1_2_yosys.v $($(1)_RESULTS)/1_2_yosys.sdc \
    flow/$(1)/config.mk $(INPUTS.$(1)))
define stage_stamp
{ $(if $(filter 1_synth,$(2)),echo '$(LAYOUT_DONT_USE)';) cat /dev/null $(3); } | md5sum > $(4)/$(2).new; \
if cmp -s $(4)/$(2).new $(4)/$(2).md5; then rm $(4)/$(2).new; \
else echo "$(1): stage $(2) has new inputs"; rm -f $($(1)_RESULTS)/$(2).odb; mv $(4)/$(2).new $(4)/$(2).md5; fi;
endef

# Per level: $(1) is the level
define LAYOUT_LEVEL
$(1)_WORK     ?= $(CURDIR)/build/$(1)
$(1)_NETLIST  ?= build/$(1)/synth/$(1).v
$(1)_SDC      ?= constraints/$(1)_func.sdc
$(1)_RESULTS   = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_VARS      = $$($(1)_WORK)/objects/asap7/$(1)/base/vars.sh
# The flow never remakes the netlist and constraints, which come in by content
$(1)_ORFS      = mkdir -p $$($(1)_WORK) && cd $$($(1)_WORK) && \
                 timeout $(LAYOUT_TIMEOUT) $(MAKE) --no-print-directory \
                   -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
                   OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
                   DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' POST_FLOORPLAN_TCL=$(CURDIR)/$(LAYOUT_FLOORPLAN_HOOK) \
                   -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc
$(1)_RUN       = export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
                   $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_CORES)

# Netlist and constraints, copied only when their content changed
.PHONY: netlist-$(1)
netlist-$(1): $$($(1)_NETLIST)
	@test -f $$($(1)_NETLIST) || { echo "No netlist $$($(1)_NETLIST)"; exit 1; }
	@test -f $$($(1)_SDC) || { echo "No constraints $$($(1)_SDC)"; exit 1; }
	@mkdir -p $$($(1)_RESULTS)
	@cmp -s $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v || cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	@cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc || cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc

# Stages with new inputs
.PHONY: stamps-$(1)
stamps-$(1): netlist-$(1)
	@mkdir -p $$($(1)_WORK)/stamps
	@$$(foreach stage,$(LAYOUT_STAGES),$$(call stage_stamp,$(1),$$(stage),$$(call stage_inputs,$(1),$$(stage)),$$($(1)_WORK)/stamps))

# Floorplan and placement, with a DEF of each for the viewer and sign-off
.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): stamps-$(1)
	$$($(1)_ORFS) floorplan vars
	export STAGE=2_floorplan DEF=$$($(1)_WORK)/floorplan.def; $$($(1)_RUN) flow/scripts/export_def.tcl

place-$(1): stamps-$(1)
	$$($(1)_ORFS) place vars
	export STAGE=3_place DEF=$$($(1)_WORK)/placed.def; $$($(1)_RUN) flow/scripts/export_def.tcl
	$$($(1)_RUN) flow/scripts/placement_report.tcl > $$($(1)_WORK)/placement_report.txt 2>&1; \
	  status=$$$$?; cat $$($(1)_WORK)/placement_report.txt; exit $$$$status

# Own check of the floorplan and scan targets, at the floorplan and placed
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	export DESIGN_DB=$$($(1)_RESULTS)/2_2_floorplan_macro.odb; $$($(1)_RUN) scripts/check_floorplan.tcl
	export DESIGN_DB=$$($(1)_RESULTS)/3_place.odb; $$($(1)_RUN) scripts/check_floorplan.tcl

# Placement checks: constraints, endpoints, macros and supplies
.PHONY: check-place-$(1)
check-place-$(1):
	$$($(1)_RUN) flow/scripts/place_checks.tcl > $$($(1)_WORK)/place_checks.txt 2>&1; \
	  status=$$$$?; grep -v '^read ' $$($(1)_WORK)/place_checks.txt; exit $$$$status

# Picture of the placed level
.PHONY: image-$(1)
image-$(1):
	export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && DEF=$$($(1)_WORK)/placed.def IMAGE=$$($(1)_WORK)/placed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init flow/scripts/save_image.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL,$(level))))

# Abstract and timing views of the placed bank for the top, one corner a
# session. The views come from constraints without driving cells, which the
# timing model would otherwise count into every arc.
.PHONY: abstract-mqe_bank
abstract-mqe_bank: place-mqe_bank
	cp $(mqe_bank_RESULTS)/3_place.odb $(mqe_bank_RESULTS)/3_place_views.odb
	grep -v '^set_driving_cell' $(mqe_bank_RESULTS)/3_place.sdc > $(mqe_bank_RESULTS)/3_place_views.sdc
	$(mqe_bank_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place_views CORNERS=slow
	$(mqe_bank_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place_views CORNERS=fast
	@mkdir -p $(mqe_bank_WORK)/abstract
	@for file in mqe_bank.lef mqe_bank_slow.lib mqe_bank_fast.lib; do \
	  cmp -s $(mqe_bank_RESULTS)/$$file $(mqe_bank_WORK)/abstract/$$file || \
	    cp $(mqe_bank_RESULTS)/$$file $(mqe_bank_WORK)/abstract/$$file; \
	done

stamps-mqe_engine: abstract-mqe_bank

# The floorplan check must fail on the placed bank with one memory turned
# (FS, pins still west but upside down), and name that memory
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p build/tests
	sed -E '0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 FS ;/' \
	  $(mqe_bank_WORK)/placed.def > build/tests/bank_turned_macro.def
	@if export DESIGN_DEF=$(CURDIR)/build/tests/bank_turned_macro.def; $(mqe_bank_RUN) scripts/check_floorplan.tcl \
	    > build/tests/bank_turned_macro.txt 2>&1; then \
	  echo "the floorplan check passed a turned memory"; exit 1; fi
	@grep -E 'u_macro +MX.*MISS' build/tests/bank_turned_macro.txt || \
	  { echo "the floorplan check did not name the turned memory"; exit 1; }
	@grep 'check_floorplan:' build/tests/bank_turned_macro.txt
	@echo "the floorplan check failed on the turned memory, as it must"

# Each placement check must fail on a copy of the placed bank with one fault
# in it, at the item that covers the fault. The log case reads the output of
# the constraints case as a flow log.
place_fault_case = \
	@if export $(2); $(mqe_bank_RUN) flow/scripts/place_checks.tcl > $(BUILD)/tests/place_$(1).txt 2>&1; then \
	  echo "the placement checks passed $(1)"; exit 1; fi; \
	awk '/^  $(3) .*FAIL$$/ { shown = found = 1; print; next } shown && /^      / { print; next } { shown = 0 } \
	  END { exit !found }' $(BUILD)/tests/place_$(1).txt || { echo "the placement checks missed $(1)"; exit 1; }

.PHONY: test-place-checks
test-place-checks:
	@mkdir -p $(BUILD)/tests
	@export DESIGN_DB=$(mqe_bank_RESULTS)/3_place.odb FAULT_DIR=$(BUILD)/tests; \
	  $(mqe_bank_RUN) tests/cases/place_faults.tcl | grep '^fault'
	$(call place_fault_case,unmatched_sdc,CHECK_SDC=tests/cases/bank_unmatched_port.sdc,empty queries. bank_unmatched_port.sdc read again)
	$(call place_fault_case,unmatched_log,FLOW_LOGS=$(BUILD)/tests/place_unmatched_sdc.txt,empty queries in place_unmatched_sdc.txt)
	$(call place_fault_case,open_clock,DESIGN_DB=$(BUILD)/tests/open_clock.odb,check_setup)
	$(call place_fault_case,macro_overlap,DESIGN_DB=$(BUILD)/tests/macro_overlap.odb,overlapping)
	$(call place_fault_case,open_supply,DESIGN_DB=$(BUILD)/tests/open_supply.odb,supply pins off VDD or VSS)
	@echo "the placement checks failed on each fault, as they must"

.PHONY: layout check-floorplan images
layout: place-mqe_bank place-mqe_engine
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))
images: $(foreach level,$(LAYOUT_LEVELS),image-$(level))
