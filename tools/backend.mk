# Clock tree, routing, ECO, GDS and views of both levels, after placement:
# the stock flow scripts on laypnr, with the project's hooks

BACKEND_CORES ?= 8

# The tree builder spends skew on timing unless -max_skew bounds it; 30 ps
# keeps the port registers within sign-off's 30 ps of the mean arrival
BACKEND_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# Stages after placement and the flow variables that name their scripts. As
# in layout.mk, a stage whose inputs changed in content is removed, and the
# flow goes on from there by file dates.
BACKEND_STAGES     := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
HOOKS.4_1_cts      := PRE_CTS_TCL POST_CTS_TCL
HOOKS.5_1_grt      := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
HOOKS.5_2_route    := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
HOOKS.5_3_fillcell := PRE_FILLCELL_TCL POST_FILLCELL_TCL
HOOKS.6_1_fill     := PRE_FINAL_REPORT_TCL

# The floorplan's hook that binds its sizing to the cell list
HOOKS.2_1_floorplan += FOOTPRINT_TCL

# Inputs beside the hooks: the constraints that the tree's hook reads again
# and the options of the tree builder, and the ECO, which stands in for the
# flow's fill step (the kit has no metal fill)
EXTRA.4_1_cts  = $($(1)_SDC) $($(1)_WORK)/stamps/tree_options.txt
EXTRA.6_1_fill = flow/scripts/eco.tcl
backend_inputs = $(call stage_inputs,$(1),$(2)) $(call EXTRA.$(2),$(1))

# The top is laid out against the routed bank's abstract and views
INPUTS.mqe_engine = $(wildcard $(mqe_bank_WORK)/final/mqe_bank.lef $(mqe_bank_WORK)/final/mqe_bank_*.lib)
stamps-mqe_engine: views-mqe_bank

# Per level: $(1) is the level
define BACKEND_LEVEL
$(1)_BACKEND = $$($(1)_ORFS) NUM_CORES=$(BACKEND_CORES) CTS_ARGS='$(BACKEND_CTS_ARGS)'
$(1)_SESSION = export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
                 timeout $(LAYOUT_TIMEOUT) $(LAYOUT_EXE) -exit -no_init -threads $(BACKEND_CORES)
$(1)_FINAL   = $$($(1)_WORK)/final
$(1)_REPORT  = $$($(1)_WORK)/backend

# Summary of a saved stage, made again only when the stage is newer
$(1)_stage_report = mkdir -p $$($(1)_REPORT); \
  if [ ! -f $$($(1)_REPORT)/$$(1).txt ] || [ $$($(1)_RESULTS)/$$(1).odb -nt $$($(1)_REPORT)/$$(1).txt ]; then \
    export STAGE=$$(1); $$($(1)_SESSION) flow/scripts/stage_report.tcl > $$($(1)_REPORT)/$$(1).txt 2>&1 || \
      { tail -n 20 $$($(1)_REPORT)/$$(1).txt; exit 1; }; \
  fi; sed -n '/^Cells by kind/,/^Limits/p' $$($(1)_REPORT)/$$(1).txt | grep -E '^  |worst|tns|skew|^[a-z_]+ +[0-9]' | cut -c1-160

.PHONY: backend-stamps-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) grt-image-$(1) final-image-$(1)
backend-stamps-$(1): place-$(1)
	@mkdir -p $$($(1)_WORK)/stamps
	@echo '$(BACKEND_CTS_ARGS)' > $$($(1)_WORK)/stamps/tree_options.new
	@cmp -s $$($(1)_WORK)/stamps/tree_options.new $$($(1)_WORK)/stamps/tree_options.txt || \
	  mv $$($(1)_WORK)/stamps/tree_options.new $$($(1)_WORK)/stamps/tree_options.txt
	@$$(foreach stage,$(BACKEND_STAGES),$$(call stage_stamp,$(1),$$(stage),$$(call backend_inputs,$(1),$$(stage)),$$($(1)_WORK)/stamps))

# Clock tree, with setup and hold repair in its hook
cts-$(1): backend-stamps-$(1)
	$$($(1)_BACKEND) cts
	@$$(call $(1)_stage_report,4_cts)

# Global route, which stops on overflow, with the flow's repairs on its wires
grt-$(1): cts-$(1)
	$$($(1)_BACKEND) grt
	@$$(call $(1)_stage_report,5_1_grt)

# Detailed route and fillers
route-$(1): grt-$(1)
	$$($(1)_BACKEND) route
	@grep -hE 'DRT-|violations' $$($(1)_WORK)/logs/asap7/$(1)/base/5_2_route.log | tail -n 5
	@$$(call $(1)_stage_report,5_route)

# ECO on the routed design, in place of the flow's fill step
eco-$(1): route-$(1)
	@if [ ! -f $$($(1)_RESULTS)/6_1_fill.odb ] || [ $$($(1)_RESULTS)/5_route.odb -nt $$($(1)_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $$($(1)_REPORT); \
	  $$($(1)_SESSION) flow/scripts/eco.tcl > $$($(1)_REPORT)/eco.log 2>&1 || { tail -n 20 $$($(1)_REPORT)/eco.log; exit 1; }; \
	fi
	@grep -E 'FLW-097' $$($(1)_REPORT)/eco.log

# Final report, GDS and the DEF that sign-off reads. The GDS carries its write
# date, so it is copied only when its layout differs, and a signed-off level
# stays the same file for the level above.
final-$(1): eco-$(1)
	$$($(1)_BACKEND) finish
	@mkdir -p $$($(1)_FINAL)
	export STAGE=6_final DEF=$$($(1)_FINAL)/$(1).def; $$($(1)_SESSION) flow/scripts/export_def.tcl
	scripts/gds_same $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds || cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	@$$(call $(1)_stage_report,6_final)

# Pictures: the global route's crowded gcells, and the routed level
grt-image-$(1):
	export STAGE=5_1_grt DEF=$$($(1)_REPORT)/5_1_grt.def; $$($(1)_SESSION) flow/scripts/export_def.tcl
	export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && DEF=$$($(1)_REPORT)/5_1_grt.def \
	  REPORT=$$($(1)_WORK)/reports/asap7/$(1)/base/congestion.rpt IMAGE=$$($(1)_REPORT)/5_1_grt_congestion.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init flow/scripts/congestion_image.tcl

# Own floorplan, layer and scan check on the routed database
.PHONY: check-floorplan-final-$(1)
check-floorplan-final-$(1):
	export DESIGN_DB=$$($(1)_RESULTS)/6_final.odb; $$($(1)_RUN) scripts/check_floorplan.tcl

final-image-$(1):
	export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && DEF=$$($(1)_FINAL)/$(1).def IMAGE=$$($(1)_FINAL)/$(1).png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init flow/scripts/save_image.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call BACKEND_LEVEL,$(level))))

# Abstract and timing views of the routed bank, one corner a session, from
# constraints without driving cells, which the timing model would otherwise
# count into every arc
.PHONY: views-mqe_bank
views-mqe_bank: final-mqe_bank
	@if [ ! -f $(mqe_bank_REPORT)/views.done ] || [ $(mqe_bank_RESULTS)/6_final.odb -nt $(mqe_bank_REPORT)/views.done ]; then \
	  cp $(mqe_bank_RESULTS)/6_final.odb $(mqe_bank_RESULTS)/6_final_views.odb && \
	  cp $(mqe_bank_RESULTS)/6_final.spef $(mqe_bank_RESULTS)/6_final_views.spef && \
	  grep -v '^set_driving_cell' $(mqe_bank_RESULTS)/6_final.sdc > $(mqe_bank_RESULTS)/6_final_views.sdc && \
	  for corner in slow typical fast; do \
	    $(mqe_bank_BACKEND) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner || exit 1; \
	    cmp -s $(mqe_bank_RESULTS)/mqe_bank_$$corner.lib $(mqe_bank_FINAL)/mqe_bank_$$corner.lib || \
	      cp $(mqe_bank_RESULTS)/mqe_bank_$$corner.lib $(mqe_bank_FINAL)/mqe_bank_$$corner.lib; \
	  done && \
	  { cmp -s $(mqe_bank_RESULTS)/mqe_bank.lef $(mqe_bank_FINAL)/mqe_bank.lef || \
	    cp $(mqe_bank_RESULTS)/mqe_bank.lef $(mqe_bank_FINAL)/mqe_bank.lef; } && \
	  touch $(mqe_bank_REPORT)/views.done; \
	fi

.PHONY: backend
backend: views-mqe_bank final-mqe_engine

# Both levels are checked, whichever misses first
.PHONY: check-floorplan-final
check-floorplan-final:
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  $(MAKE) --no-print-directory check-floorplan-final-$$level || status=1; \
	done; \
	echo "check-floorplan-final: $$([ $$status = 0 ] && echo met || echo MISS)"; exit $$status

# The routed check must fail on a bank with a signal wire on M7, and on an
# engine with an M3 wire across the keep-out, and name each
.PHONY: test-check-floorplan-final
test-check-floorplan-final:
	@mkdir -p $(BUILD)/tests
	@export DESIGN_DB=$(mqe_bank_RESULTS)/6_final.odb FAULT_DIR=$(CURDIR)/$(BUILD)/tests; \
	  $(mqe_bank_RUN) tests/cases/routed_faults.tcl | grep '^fault'
	@export DESIGN_DB=$(mqe_engine_RESULTS)/6_final.odb FAULT_DIR=$(CURDIR)/$(BUILD)/tests; \
	  $(mqe_engine_RUN) tests/cases/routed_faults.tcl | grep '^fault'
	@if export DESIGN_DB=$(CURDIR)/$(BUILD)/tests/mqe_bank_high_wire.odb; $(mqe_bank_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/bank_high_wire.txt 2>&1; then \
	  echo "the routed floorplan check passed a bank wire on M7"; exit 1; fi
	@grep -E 'signal nets above M6 +1 +MISS' $(BUILD)/tests/bank_high_wire.txt || \
	  { echo "the routed floorplan check did not name the bank wire on M7"; exit 1; }
	@if export DESIGN_DB=$(CURDIR)/$(BUILD)/tests/mqe_engine_keepout_wire.odb; $(mqe_engine_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/engine_keepout_wire.txt 2>&1; then \
	  echo "the routed floorplan check passed an M3 wire across the keep-out"; exit 1; fi
	@grep -E 'M1 to M4 signal wires inside +1 +MISS' $(BUILD)/tests/engine_keepout_wire.txt || \
	  { echo "the routed floorplan check did not name the wire across the keep-out"; exit 1; }
	@echo "the routed floorplan check failed on both wires, as it must"
