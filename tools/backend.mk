# Clock tree, routing, ECO, GDS and views of both levels, after placement:
# the stock flow scripts on laypnr, with the project's hooks

BACKEND_CORES ?= 8

# The tree builder spends skew on timing unless -max_skew bounds it. The
# option caps the skew between the registers of each tree, a reserve for
# routing included, at 30 ps in the builder's own estimate. It does not hold
# the port registers to sign-off's limit of 55.5 ps (5% of the period) off
# the mean arrival, which the hung clock gates and the derates also move.
BACKEND_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# The top's tree aims at 48 ps of slew at its registers. Left to the tree
# builder, the aim came from the libraries and was eased where rows lacked
# room: release 1.2's tree reached 45 ps with 416 buffers, while the same
# netlist with its port buffers moved to the pins got an aim of 38 ps and
# 770 buffers (run r37)
BACKEND_CTS_ARGS.mqe_engine := $(BACKEND_CTS_ARGS) -max_slew 48
backend_cts_args = $(or $(BACKEND_CTS_ARGS.$(1)),$(BACKEND_CTS_ARGS))

# Stages after placement and the flow variables that name their scripts. As
# in layout.mk, a stage whose inputs changed in content is removed, and the
# flow goes on from there by file dates.
BACKEND_STAGES     := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
HOOKS.4_1_cts      := PRE_CTS_TCL POST_CTS_TCL SCAN_RESTITCH_TCL
HOOKS.5_1_grt      := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
HOOKS.5_2_route    := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
HOOKS.5_3_fillcell := PRE_FILLCELL_TCL POST_FILLCELL_TCL
HOOKS.6_1_fill     := PRE_FINAL_REPORT_TCL

# The floorplan's hook that binds its sizing to the cell list
HOOKS.2_1_floorplan += FOOTPRINT_TCL

# Hold repair after placement mends only the ends that miss its margin; the
# hook takes the place of the platform's PLATFORM_TCL in those stages
HOLD_REPAIR_HOOK := tools/hold_repair.tcl

# Inputs beside the hooks: the constraints that the tree's hook reads again
# and the options of the tree builder, the hold repair hook, and the ECO,
# which stands in for the flow's fill step (the kit has no metal fill)
EXTRA.4_1_cts  = $($(1)_SDC) $($(1)_WORK)/stamps/tree_options.txt $(HOLD_REPAIR_HOOK)
EXTRA.5_1_grt  = $(HOLD_REPAIR_HOOK)
EXTRA.6_1_fill = flow/scripts/eco.tcl flow/scripts/cut_resistance.tcl $(HOLD_REPAIR_HOOK)
backend_inputs = $(call stage_inputs,$(1),$(2)) $(call EXTRA.$(2),$(1))

# The top is laid out against the routed bank's abstract and views
INPUTS.mqe_engine = $(wildcard $(mqe_bank_WORK)/final/mqe_bank.lef $(mqe_bank_WORK)/final/mqe_bank_*.lib)
stamps-mqe_engine: views-mqe_bank

# The final extraction runs in OpenROAD, whose extractor counts the vias'
# resistance (tools/README.rst)
EXTRACT_EXE ?= openroad

# Per level: $(1) is the level
define BACKEND_LEVEL
$(1)_BACKEND = $$($(1)_ORFS) NUM_CORES=$(BACKEND_CORES) CTS_ARGS='$$(call backend_cts_args,$(1))' \
                 PLATFORM_TCL=$(CURDIR)/$(HOLD_REPAIR_HOOK)
$(1)_SESSION = export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
                 export PLATFORM_TCL=$(CURDIR)/$(HOLD_REPAIR_HOOK) && \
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
	@echo '$$(call backend_cts_args,$(1))' > $$($(1)_WORK)/stamps/tree_options.new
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
	@if [ ! -f $$($(1)_RESULTS)/6_final_rcx.spef ] || [ $$($(1)_RESULTS)/6_final.odb -nt $$($(1)_RESULTS)/6_final_rcx.spef ]; then \
	  mkdir -p $$($(1)_REPORT) && export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && \
	  EXTRACT_DEF=$$($(1)_FINAL)/$(1).def EXTRACT_SPEF=$$($(1)_RESULTS)/6_final_rcx.spef \
	    timeout $(LAYOUT_TIMEOUT) $(EXTRACT_EXE) -no_splash -no_init -threads $(BACKEND_CORES) -exit flow/scripts/extract_rc.tcl \
	    > $$($(1)_REPORT)/extract_rc.log 2>&1 || { tail -n 20 $$($(1)_REPORT)/extract_rc.log; exit 1; }; \
	fi; grep '^cut_resistance\|^extract_rc' $$($(1)_REPORT)/extract_rc.log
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
# count into every arc. The router's views are kept in backend/raw_views,
# since the placed bank's views for the top's early start take the same
# names in the results; the views handed on are those bounded by the routed
# netlist (bound-views-LEVEL).
.PHONY: views-mqe_bank
views-mqe_bank: final-mqe_bank
	@if [ ! -f $(mqe_bank_REPORT)/views.done ] || [ $(mqe_bank_RESULTS)/6_final.odb -nt $(mqe_bank_REPORT)/views.done ]; then \
	  cp $(mqe_bank_RESULTS)/6_final.odb $(mqe_bank_RESULTS)/6_final_views.odb && \
	  cp $(mqe_bank_RESULTS)/6_final_rcx.spef $(mqe_bank_RESULTS)/6_final_views.spef && \
	  grep -v '^set_driving_cell' $(mqe_bank_RESULTS)/6_final.sdc > $(mqe_bank_RESULTS)/6_final_views.sdc && \
	  for corner in slow typical fast; do \
	    $(mqe_bank_BACKEND) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner || exit 1; \
	    mkdir -p $(mqe_bank_REPORT)/raw_views && \
	    cp $(mqe_bank_RESULTS)/mqe_bank_$$corner.lib $(mqe_bank_REPORT)/raw_views/mqe_bank_$$corner.lib || exit 1; \
	  done && \
	  { cmp -s $(mqe_bank_RESULTS)/mqe_bank.lef $(mqe_bank_FINAL)/mqe_bank.lef || \
	    cp $(mqe_bank_RESULTS)/mqe_bank.lef $(mqe_bank_FINAL)/mqe_bank.lef; } && \
	  touch $(mqe_bank_REPORT)/views.done; \
	fi
	@$(MAKE) --no-print-directory bound-views-mqe_bank

# Abstract and timing views of the routed engine for the chip, made as the
# bank's. The grid gives supply pins on M9 alone, so a session first adds the
# M8 straps to them in the views' copy of the database. The engine's settings
# name no typical corner, so the view at TT is given its libraries here.
TYPICAL_BLOCK_LIBS.mqe_engine = $(mqe_bank_FINAL)/mqe_bank_typical.lib
ENGINE_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(TYPICAL_BLOCK_LIBS.mqe_engine)
.PHONY: views-mqe_engine
views-mqe_engine: final-mqe_engine
	@if [ ! -f $(mqe_engine_REPORT)/views.done ] || [ $(mqe_engine_RESULTS)/6_final.odb -nt $(mqe_engine_REPORT)/views.done ]; then \
	  mkdir -p $(mqe_engine_REPORT) $(mqe_engine_FINAL) && \
	  { $(mqe_engine_SESSION) scripts/supply_pins.tcl > $(mqe_engine_REPORT)/supply_pins.log 2>&1 || \
	    { tail -n 20 $(mqe_engine_REPORT)/supply_pins.log; exit 1; }; } && \
	  grep '^supply_pins' $(mqe_engine_REPORT)/supply_pins.log && \
	  cp $(mqe_engine_RESULTS)/6_final_rcx.spef $(mqe_engine_RESULTS)/6_final_views.spef && \
	  grep -v '^set_driving_cell' $(mqe_engine_RESULTS)/6_final.sdc > $(mqe_engine_RESULTS)/6_final_views.sdc && \
	  for corner in slow typical fast; do \
	    $(mqe_engine_BACKEND) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner \
	      TYPICAL_LIB_FILES='$(ENGINE_TYPICAL_LIBS)' || exit 1; \
	    mkdir -p $(mqe_engine_REPORT)/raw_views && \
	    cp $(mqe_engine_RESULTS)/mqe_engine_$$corner.lib $(mqe_engine_REPORT)/raw_views/mqe_engine_$$corner.lib || exit 1; \
	  done && \
	  { cmp -s $(mqe_engine_RESULTS)/mqe_engine.lef $(mqe_engine_FINAL)/mqe_engine.lef || \
	    cp $(mqe_engine_RESULTS)/mqe_engine.lef $(mqe_engine_FINAL)/mqe_engine.lef; } && \
	  touch $(mqe_engine_REPORT)/views.done; \
	fi
	@$(MAKE) --no-print-directory bound-views-mqe_engine

.PHONY: backend
backend: views-mqe_bank final-mqe_engine

# Hand-off constraints: a file for each level, mode and corner, with the port
# budgets written out from the routed tree, and their check against the
# constraints that the router writes with reference pins. The functional mode
# is held against the flow's own file, scan shift against the router's write
# of the shift constraints in the same session. Sessions are timed at one
# corner, as at sign-off.
HANDOFF_CORES   ?= 4
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# The flow's file keeps the reference register picked when the tree was built,
# and each corner here picks its own on the routed tree. That moves every
# budget of a clock, direction and side by the difference of the two
# registers' arrivals, which the check works out; the moves and the ports of
# a group must agree within SDC_SPREAD.
SDC_SPREAD    := 0.1

# Per level: $(1) is the level. A session times one corner, with typical
# libraries where the level's settings name none.
define HANDOFF_LEVEL
$(1)_HANDOFF_SPEF = $$($(1)_RESULTS)/6_final_rcx.spef
$(1)_CORNER_SESSION = export FLOW_HOME=$(FLOW_HOME) && . $$($(1)_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
  export TYPICAL_LIB_FILES="$$$${TYPICAL_LIB_FILES:-$$$$TC_NLDM_LIB_FILES $(TYPICAL_BLOCK_LIBS.$(1))}" && \
  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_EXE) -exit -no_init -threads $(HANDOFF_CORES)

.PHONY: sdc-$(1) check-sdc-$(1)
sdc-$(1): final-$(1)
	@mkdir -p $$($(1)_FINAL) $$($(1)_REPORT)/sdc
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$(1)_$$$${mode}_$$$$corner; log=$$($(1)_REPORT)/sdc/$$$$name.log; \
	  export VIEW_CORNER=$$$$corner MODE_SDC=constraints/$(1)_$$$$mode.sdc SDC_OUT=$$($(1)_FINAL)/$$$$name.sdc \
	    SDC_WRITTEN=$$($(1)_REPORT)/sdc/$$$$name.written.sdc VIEW_SPEF=$$($(1)_HANDOFF_SPEF); \
	  $$($(1)_CORNER_SESSION) scripts/standalone_sdc.tcl > $$$$log 2>&1 || { tail -n 20 $$$$log; exit 1; }; \
	  grep '^standalone_sdc' $$$$log; \
	done; done

check-sdc-$(1):
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$(1)_$$$${mode}_$$$$corner; report=$$($(1)_REPORT)/sdc/$$$$name.check.txt; \
	  reference=$$($(1)_REPORT)/sdc/$$$$name.written.sdc; \
	  if [ $$$$mode = func ]; then reference=$$($(1)_RESULTS)/6_final.sdc; fi; \
	  export VIEW_CORNER=$$$$corner REFERENCE_SDC=$$$$reference STANDALONE_SDC=$$($(1)_FINAL)/$$$$name.sdc SPREAD=$(SDC_SPREAD) \
	    VIEW_SPEF=$$($(1)_HANDOFF_SPEF); \
	  $$($(1)_CORNER_SESSION) scripts/check_standalone_sdc.tcl > $$$$report 2>&1 || status=1; \
	  grep -E ' against |^  |^check_standalone_sdc|^Error' $$$$report || tail -n 5 $$$$report; \
	done; done; \
	echo "check-sdc-$(1): $$$$([ $$$$status = 0 ] && echo met || echo MISS)"; exit $$$$status
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

# The check must fail on an engine file with one budget 100 ps off, one left
# out and one clock's output budgets moved together, and name all three. It
# must also fail on a file written from the router's own extraction, whose
# clock arrivals leave out the vias' resistance.
TEST_SDC_DIR := $(BUILD)/tests/sdc
TEST_SDC_CORNER := slow
.PHONY: test-check-sdc
test-check-sdc:
	@mkdir -p $(TEST_SDC_DIR)
	@tclsh tests/cases/wrong_port_budget.tcl $(mqe_engine_FINAL)/mqe_engine_func_slow.sdc $(TEST_SDC_DIR)/wrong_port_budget.sdc
	@export VIEW_CORNER=slow REFERENCE_SDC=$(mqe_engine_RESULTS)/6_final.sdc SPREAD=$(SDC_SPREAD) \
	  VIEW_SPEF=$(mqe_engine_HANDOFF_SPEF) STANDALONE_SDC=$(CURDIR)/$(TEST_SDC_DIR)/wrong_port_budget.sdc; \
	  $(mqe_engine_CORNER_SESSION) scripts/check_standalone_sdc.tcl > $(TEST_SDC_DIR)/wrong_port_budget.txt 2>&1; \
	  echo $$? > $(TEST_SDC_DIR)/wrong_port_budget.status
	@grep -E '^  MISS|^check_standalone_sdc' $(TEST_SDC_DIR)/wrong_port_budget.txt
	@[ "$$(cat $(TEST_SDC_DIR)/wrong_port_budget.status)" = 1 ] || \
	  { echo "the SDC check did not fail on the planted budgets"; exit 1; }
	@grep -q '^  MISS in_valid input core_clk rise max rise is [0-9.]* ps, .* 100.0 ps off' $(TEST_SDC_DIR)/wrong_port_budget.txt || \
	  { echo "the SDC check did not name in_valid's setup delay"; exit 1; }
	@grep -q '^  MISS ack_ready input core_clk rise min rise is constrained in 6_final.sdc alone' \
	  $(TEST_SDC_DIR)/wrong_port_budget.txt || { echo "the SDC check did not name ack_ready's missing hold delay"; exit 1; }
	@grep -q '^  MISS ring_clk output max delays moved by' $(TEST_SDC_DIR)/wrong_port_budget.txt || \
	  { echo "the SDC check did not find the ring outputs' budgets moved"; exit 1; }
	@echo "the SDC check failed on the three planted budgets, as it must"
	@export VIEW_CORNER=$(TEST_SDC_CORNER) MODE_SDC=constraints/mqe_engine_func.sdc VIEW_SPEF=$(mqe_engine_RESULTS)/6_final.spef \
	  SDC_OUT=$(CURDIR)/$(TEST_SDC_DIR)/router_extraction.sdc SDC_WRITTEN=$(CURDIR)/$(TEST_SDC_DIR)/router_extraction.written.sdc; \
	  $(mqe_engine_CORNER_SESSION) scripts/standalone_sdc.tcl > $(TEST_SDC_DIR)/router_extraction.log 2>&1 || \
	  { tail -n 20 $(TEST_SDC_DIR)/router_extraction.log; exit 1; }
	@export VIEW_CORNER=$(TEST_SDC_CORNER) REFERENCE_SDC=$(mqe_engine_RESULTS)/6_final.sdc SPREAD=$(SDC_SPREAD) \
	  VIEW_SPEF=$(mqe_engine_HANDOFF_SPEF) STANDALONE_SDC=$(CURDIR)/$(TEST_SDC_DIR)/router_extraction.sdc; \
	  $(mqe_engine_CORNER_SESSION) scripts/check_standalone_sdc.tcl > $(TEST_SDC_DIR)/router_extraction.txt 2>&1; \
	  echo $$? > $(TEST_SDC_DIR)/router_extraction.status
	@grep -E '^  [a-z_]+_clk: |^  MISS|^check_standalone_sdc' $(TEST_SDC_DIR)/router_extraction.txt
	@[ "$$(cat $(TEST_SDC_DIR)/router_extraction.status)" = 1 ] || \
	  { echo "the SDC check did not fail on the file written from the router's extraction"; exit 1; }
	@grep -q '^  MISS the head gives .* arrival as' $(TEST_SDC_DIR)/router_extraction.txt || \
	  { echo "the SDC check did not name the arrivals of the router's extraction"; exit 1; }
	@echo "the SDC check failed on the file written from the router's extraction, as it must"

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

# ---- Hold buffer classes and cells by kind of the routed levels ----

# Each level's saved stages are read from LEVEL_REPORT_DB, by default the
# level's results, and the tables go to LEVEL_REPORT_OUT. The instance lists
# of the stages are made again when their database is newer or missing, and
# a missing database fails.
REPORT_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_1_fill 6_final

define REPORT_LEVEL
$(1)_REPORT_DB  ?= $$($(1)_RESULTS)
$(1)_REPORT_OUT ?= $$($(1)_REPORT)

.PHONY: stage-cells-$(1) hold-classes-$(1) cell-kinds-$(1)
stage-cells-$(1):
	@mkdir -p $$($(1)_REPORT_OUT)
	@for stage in $(REPORT_STAGES); do \
	  list=$$($(1)_REPORT_OUT)/cells_$$$$stage.txt; \
	  if [ ! -f $$$$list ] || [ ! -f $$($(1)_REPORT_DB)/$$$$stage.odb ] || [ $$($(1)_REPORT_DB)/$$$$stage.odb -nt $$$$list ]; then \
	    export DESIGN_DB=$$($(1)_REPORT_DB)/$$$$stage.odb CELL_LIST=$$$$list; \
	    $$($(1)_RUN) scripts/stage_cells.tcl > $$($(1)_REPORT_OUT)/cells_$$$$stage.log 2>&1 || \
	      { tail -n 5 $$($(1)_REPORT_OUT)/cells_$$$$stage.log; exit 1; }; \
	  fi; \
	done

# Worst hold path through every chain of hold buffers in each mode on the
# routed database with its parasitics, then the classes of the chains
hold-classes-$(1): stage-cells-$(1)
	@for mode in func shift; do \
	  export DESIGN_DB=$$($(1)_REPORT_DB)/6_final.odb SPEF=$$($(1)_REPORT_DB)/6_final_rcx.spef \
	    SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc MODE=$$$$mode HOLD_PATHS=$$($(1)_REPORT_OUT)/hold_paths_$$$$mode.tsv; \
	  $$($(1)_RUN) scripts/hold_paths.tcl > $$($(1)_REPORT_OUT)/hold_paths_$$$$mode.log 2>&1 || \
	    { tail -n 5 $$($(1)_REPORT_OUT)/hold_paths_$$$$mode.log; exit 1; }; \
	  grep '^hold_paths:' $$($(1)_REPORT_OUT)/hold_paths_$$$$mode.log; \
	done
	@scripts/hold_classes $(1) $$($(1)_REPORT_OUT)/hold_paths_func.tsv $$($(1)_REPORT_OUT)/hold_paths_shift.tsv \
	  $$(foreach stage,4_cts 5_1_grt 5_route 6_1_fill 6_final,$$(stage)=$$($(1)_REPORT_OUT)/cells_$$(stage).txt) \
	  > $$($(1)_REPORT_OUT)/hold_classes.new
	@mv $$($(1)_REPORT_OUT)/hold_classes.new $$($(1)_REPORT_OUT)/hold_classes.txt
	@sed -n '/^By endpoint kind/,/^$$$$/p;/^By stage/,/^$$$$/p;/^Scan links/,$$$$p' $$($(1)_REPORT_OUT)/hold_classes.txt

# Cells of the final database by kind and the stage that first holds them
cell-kinds-$(1): stage-cells-$(1)
	@export DESIGN_DB=$$($(1)_REPORT_DB)/6_final.odb CELL_KINDS=$$($(1)_REPORT_OUT)/cell_kinds.txt \
	  STAGE_LISTS="$$(foreach stage,$(filter-out 6_final,$(REPORT_STAGES)),$$(stage)=$$($(1)_REPORT_OUT)/cells_$$(stage).txt)"; \
	  $$($(1)_RUN) scripts/cell_kinds.tcl > $$($(1)_REPORT_OUT)/cell_kinds.log 2>&1 || \
	    { tail -n 5 $$($(1)_REPORT_OUT)/cell_kinds.log; exit 1; }
	@cat $$($(1)_REPORT_OUT)/cell_kinds.txt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call REPORT_LEVEL,$(level))))

# Each report must fail on a missing database and on input it cannot read:
# the timing session on a level without its final database, the classes on a
# path table with a short line, and the kinds on a missing stage list
.PHONY: test-hold-classes test-cell-kinds
test-hold-classes:
	@mkdir -p $(BUILD)/tests/no_database
	@if export DESIGN_DB=$(abspath $(BUILD))/tests/no_database/6_final.odb SPEF=$(mqe_bank_RESULTS)/6_final_rcx.spef \
	    SDC=$(CURDIR)/constraints/mqe_bank_func.sdc MODE=func HOLD_PATHS=$(abspath $(BUILD))/tests/hold_paths.tsv; \
	    $(mqe_bank_RUN) scripts/hold_paths.tcl > $(BUILD)/tests/hold_paths_missing.txt 2>&1; then \
	  echo "the hold path session passed a missing database"; exit 1; fi
	@grep 'hold_paths: cannot read' $(BUILD)/tests/hold_paths_missing.txt
	@if scripts/hold_classes mqe_bank tests/cases/hold_paths_short_line.tsv tests/cases/hold_paths_short_line.tsv \
	    6_final=tests/cases/hold_paths_short_line.tsv > $(BUILD)/tests/hold_classes_short.txt 2>&1; then \
	  echo "the hold classes passed a path table with a short line"; exit 1; fi
	@grep 'hold_classes: .* line 3 has' $(BUILD)/tests/hold_classes_short.txt
	@echo "the hold classes failed on the missing database and the short line, as they must"

test-cell-kinds:
	@mkdir -p $(BUILD)/tests/no_database
	@if export DESIGN_DB=$(abspath $(BUILD))/tests/no_database/6_final.odb CELL_KINDS=$(abspath $(BUILD))/tests/cell_kinds.txt \
	    STAGE_LISTS=3_place=$(CURDIR)/tests/cases/hold_paths_short_line.tsv; \
	    $(mqe_bank_RUN) scripts/cell_kinds.tcl > $(BUILD)/tests/cell_kinds_missing.txt 2>&1; then \
	  echo "the cell kinds passed a missing database"; exit 1; fi
	@grep 'cell_kinds: cannot read' $(BUILD)/tests/cell_kinds_missing.txt
	@if export DESIGN_DB=$(mqe_bank_REPORT_DB)/6_final.odb CELL_KINDS=$(abspath $(BUILD))/tests/cell_kinds.txt \
	    STAGE_LISTS=3_place=$(abspath $(BUILD))/tests/no_database/cells_3_place.txt; \
	    $(mqe_bank_RUN) scripts/cell_kinds.tcl > $(BUILD)/tests/cell_kinds_no_list.txt 2>&1; then \
	  echo "the cell kinds passed a missing stage list"; exit 1; fi
	@grep 'cell_kinds: cannot read' $(BUILD)/tests/cell_kinds_no_list.txt
	@echo "the cell kinds failed on the missing database and the missing stage list, as they must"
# ---- end of hold buffer classes and cells by kind ----

# Repair buffers and repeaters of the routed top by net group, against the
# repeaters that their routed wires need
.PHONY: repair-groups-mqe_engine
repair-groups-mqe_engine: stage-cells-mqe_engine
	@export DESIGN_DB=$(mqe_engine_REPORT_DB)/6_final.odb REPAIR_GROUPS=$(mqe_engine_REPORT_OUT)/repair_groups.txt \
	  STAGE_LISTS="$(foreach stage,$(filter-out 6_final,$(REPORT_STAGES)),$(stage)=$(mqe_engine_REPORT_OUT)/cells_$(stage).txt)"; \
	  $(mqe_engine_RUN) scripts/repair_groups.tcl > $(mqe_engine_REPORT_OUT)/repair_groups.log 2>&1 || \
	    { tail -n 5 $(mqe_engine_REPORT_OUT)/repair_groups.log; exit 1; }
	@cat $(mqe_engine_REPORT_OUT)/repair_groups.txt

# The report must fail on a missing database, on missing stage lists and on
# a stage list with a short line
.PHONY: test-repair-groups
test-repair-groups:
	@mkdir -p $(BUILD)/tests/no_database
	@if export DESIGN_DB=$(abspath $(BUILD))/tests/no_database/6_final.odb REPAIR_GROUPS=$(abspath $(BUILD))/tests/repair_groups.txt \
	    STAGE_LISTS=3_place=$(CURDIR)/tests/cases/repair_groups_short_line.txt; \
	    $(mqe_engine_RUN) scripts/repair_groups.tcl > $(BUILD)/tests/repair_groups_missing.txt 2>&1; then \
	  echo "the repair groups passed a missing database"; exit 1; fi
	@grep 'repair_groups: cannot read' $(BUILD)/tests/repair_groups_missing.txt
	@if export DESIGN_DB=$(mqe_engine_REPORT_DB)/6_final.odb REPAIR_GROUPS=$(abspath $(BUILD))/tests/repair_groups.txt STAGE_LISTS=; \
	    $(mqe_engine_RUN) scripts/repair_groups.tcl > $(BUILD)/tests/repair_groups_no_lists.txt 2>&1; then \
	  echo "the repair groups passed without stage lists"; exit 1; fi
	@grep 'repair_groups: STAGE_LISTS is not set' $(BUILD)/tests/repair_groups_no_lists.txt
	@if export DESIGN_DB=$(mqe_engine_REPORT_DB)/6_final.odb REPAIR_GROUPS=$(abspath $(BUILD))/tests/repair_groups.txt \
	    STAGE_LISTS="3_place=$(CURDIR)/tests/cases/repair_groups_short_line.txt 4_cts=$(mqe_engine_REPORT_OUT)/cells_4_cts.txt"; \
	    $(mqe_engine_RUN) scripts/repair_groups.tcl > $(BUILD)/tests/repair_groups_short_line.txt 2>&1; then \
	  echo "the repair groups passed a stage list with a short line"; exit 1; fi
	@grep 'repair_groups: line 3 of .* is not NAME<tab>CELL' $(BUILD)/tests/repair_groups_short_line.txt
	@echo "the repair groups failed on the missing database, the missing lists and the short line, as they must"

# ---- Power by group of the routed levels ----

# Sign-off's power run of each level is read from LEVEL_POWER_DIR, by default
# its own output folder. The top counts each bank at the bank's own figure,
# as sign-off does.
POWER_PARTITIONS.mqe_engine = mqe_bank=$(mqe_bank_POWER_DIR)/report.json

define POWER_LEVEL
$(1)_POWER_DIR ?= $(BUILD)/signoff/$(1)

.PHONY: power-groups-$(1)
power-groups-$(1): stage-cells-$(1)
	@export DESIGN_DB=$$($(1)_REPORT_DB)/6_final.odb CELL_KINDS=$$($(1)_REPORT_OUT)/cell_kinds.txt \
	  INSTANCE_KINDS=$$($(1)_REPORT_OUT)/instance_kinds.tsv \
	  STAGE_LISTS="$$(foreach stage,$(filter-out 6_final,$(REPORT_STAGES)),$$(stage)=$$($(1)_REPORT_OUT)/cells_$$(stage).txt)"; \
	  $$($(1)_RUN) scripts/cell_kinds.tcl > $$($(1)_REPORT_OUT)/cell_kinds.log 2>&1 || \
	    { tail -n 5 $$($(1)_REPORT_OUT)/cell_kinds.log; exit 1; }
	@scripts/power_groups $(1) $$($(1)_POWER_DIR)/power/instances.tsv $$($(1)_REPORT_OUT)/instance_kinds.tsv \
	  $$($(1)_POWER_DIR)/report.json $$(POWER_PARTITIONS.$(1)) > $$($(1)_REPORT_OUT)/power_groups.new
	@mv $$($(1)_REPORT_OUT)/power_groups.new $$($(1)_REPORT_OUT)/power_groups.txt
	@sed -n '1,/^  total/p' $$($(1)_REPORT_OUT)/power_groups.txt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call POWER_LEVEL,$(level))))

# The sums must fail on an instance table with a short line and on an
# instance that has no kind
.PHONY: test-power-groups
test-power-groups:
	@mkdir -p $(BUILD)/tests
	@if scripts/power_groups mqe_bank tests/cases/power_groups_short_line.tsv tests/cases/power_groups_kinds.tsv \
	    > $(BUILD)/tests/power_groups_short.txt 2>&1; then \
	  echo "the power groups passed an instance table with a short line"; exit 1; fi
	@grep 'power_groups: .* line 3 has' $(BUILD)/tests/power_groups_short.txt
	@if scripts/power_groups mqe_bank tests/cases/power_groups_no_kind.tsv tests/cases/power_groups_kinds.tsv \
	    > $(BUILD)/tests/power_groups_no_kind.txt 2>&1; then \
	  echo "the power groups passed an instance without a kind"; exit 1; fi
	@grep 'power_groups: .* has no kind' $(BUILD)/tests/power_groups_no_kind.txt
	@echo "the power groups failed on the short line and the instance without a kind, as they must"
# ---- end of power by group ----
