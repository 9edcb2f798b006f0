# Synthesis of both levels with gatesyn, included by the Makefile

GATESYN ?= gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
SYNTH_THREADS ?= 4

# Kit views for the wire estimate
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# Scan flops replace plain ones after the floorplan, and flops stay in the
# first Vt of the list, as the layout flow takes its flops and clock buffers
SYNTH_STAGE_DONT_USE := SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOLS := $(SYNTH_SCRIPT) scripts/count_cells scripts/audit_cells scripts/netlist.tcl

# The bank's timing as the top sees it before the bank has a layout: a model
# made from the bank's port budgets
BANK_BUDGET_LIB := $(BUILD)/mqe_engine/synth/mqe_bank_budget.lib

$(BANK_BUDGET_LIB): constraints/mqe_bank_func.sdc $(BUILD)/mqe_bank/synth/mqe_bank.v scripts/budget_model FORCE
	@mkdir -p $(@D)
	@scripts/budget_model constraints/mqe_bank_func.sdc $(BUILD)/mqe_bank/synth/mqe_bank.v mqe_bank $@.new \
	    $(BANK_PORT_WIRES) > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bank timing model for the top renewed"; fi

# One level: $(1) name, $(2) modules left as black boxes, $(3) their timing models
define synth_level
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(DONT_USE_FILE) $(3)
	@scripts/content_stamp $$@ $(RTL_FILES) constraints/$(1)_func.sdc $(SYNTH_TOOLS) $(3) \
	    $(DONT_USE_FILE) $(LIBRARY_DIR)/liberty_SS.txt $(LIBRARY_DIR)/inputs.sha \
	    $(SRAM_LIBS) $(SYNTH_LEFS) $(SYNTH_WIRE_RC) $(SIGNOFF_SDC_HELPER) \
	    -- "$(GATESYN_VERSION)" "$(SYNTH_STAGE_DONT_USE)" "$(2)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages
	@$(GATESYN) $(SYNTH_SCRIPT) top=$(1) rtl="$(RTL_FILES)" blackboxes="$(2)" \
	    sdc=constraints/$(1)_func.sdc libs=$(LIBRARY_DIR)/liberty_SS.txt macro_libs="$(SRAM_LIBS) $(3)" \
	    lefs="$(SYNTH_LEFS)" wire_rc=$(SYNTH_WIRE_RC) dont_use=$(DONT_USE_FILE) \
	    stage_dont_use="$(SYNTH_STAGE_DONT_USE)" out=$$(@D) threads=$(SYNTH_THREADS) \
	    > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001|SDC-00' $$(@D)/synth.log | cut -c1-240 || true

$(BUILD)/$(1)/synth/cell_counts.txt: $(BUILD)/$(1)/synth/$(1).v
	@scripts/count_cells $(LIBRARY_DIR)/cell_table.tsv $$< > $$@
	@cat $$@

$(BUILD)/$(1)/synth/audit.txt: $(BUILD)/$(1)/synth/$(1).v $(DONT_USE_FILE)
	@scripts/audit_cells $(DONT_USE_FILE) $$< > $$@ || { cat $$@; exit 1; }
	@cat $$@

synth-$(1): $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/cell_counts.txt $(BUILD)/$(1)/synth/audit.txt
.PHONY: synth-$(1)
endef

# The bank is hardened once and stands as a black box at the top
$(eval $(call synth_level,mqe_bank,,))
$(eval $(call synth_level,mqe_engine,mqe_bank,$(BANK_BUDGET_LIB)))

synth: synth-mqe_bank synth-mqe_engine
.PHONY: synth

# The top's own cells by unit: the top synthesized again with every unit but
# one left as a black box, so that each run holds one unit and the top's own
# glue (reset synchronizers and spine registers), which the run with no unit
# gives alone
TOP_UNITS := mqe_ingress mqe_fanout mqe_ack_seq mqe_report_merge mqe_ring_node
UNIT_DIR := $(BUILD)/mqe_engine/units
.PHONY: synth-units
synth-units: $(DONT_USE_FILE) $(BANK_BUDGET_LIB)
	@mkdir -p $(UNIT_DIR)
	@for unit in glue $(TOP_UNITS); do \
	  out=$(UNIT_DIR)/$$unit; mkdir -p $$out; \
	  boxes="mqe_bank"; for other in $(TOP_UNITS); do [ $$other = $$unit ] || boxes="$$boxes $$other"; done; \
	  $(GATESYN) $(SYNTH_SCRIPT) top=mqe_engine rtl="$(RTL_FILES)" blackboxes="$$boxes" \
	    sdc=constraints/mqe_engine_func.sdc libs=$(LIBRARY_DIR)/liberty_SS.txt \
	    macro_libs="$(SRAM_LIBS) $(BANK_BUDGET_LIB)" lefs="$(SYNTH_LEFS)" wire_rc=$(SYNTH_WIRE_RC) \
	    dont_use=$(DONT_USE_FILE) stage_dont_use="$(SYNTH_STAGE_DONT_USE)" out=$$out \
	    threads=$(SYNTH_THREADS) > $$out/synth.log 2>&1 || { tail -n 20 $$out/synth.log; exit 1; }; \
	  scripts/count_cells $(LIBRARY_DIR)/cell_table.tsv $$out/mqe_engine.v > $$out/cell_counts.txt || exit 1; \
	  echo "$$unit $$(awk '$$1 == "total" {print $$5}' $$out/cell_counts.txt) \
	    $$(awk '$$1 == "flop" {print $$5}' $$out/cell_counts.txt)"; \
	done | awk 'BEGIN {print "unit               cells   flops"} \
	  $$1 == "glue" {glue = $$2; glue_flops = $$3; printf "%-16s %7d %7d\n", "top glue", $$2, $$3; next} \
	  {printf "%-16s %7d %7d\n", $$1, $$2 - glue, $$3 - glue_flops}' | tee $(UNIT_DIR)/units.txt
