# Equivalence of the synthesized netlists with eqcheck, included by the Makefile

EQCHECK ?= eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
EQCHECK_BUDGET ?= 3600
EQCHECK_THREADS ?= 4

# One level: $(1) name, $(2) modules left as black boxes. Only exit 0 passes;
# a time-out or no answer fails like a difference.
define equivalence_level
$(BUILD)/$(1)/equiv/inputs.sha: FORCE $(BUILD)/$(1)/synth/$(1).v
	@scripts/content_stamp $$@ $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/stages $(RTL_FILES) \
	    tools/eqcheck_job $(LIBRARY_DIR)/liberty_SS.txt $(LIBRARY_DIR)/inputs.sha $(SRAM_LIBS) \
	    -- "$(EQCHECK_VERSION)" "$(GATESYN_VERSION)" "$(2)"

$(BUILD)/$(1)/equiv/passed.txt: $(BUILD)/$(1)/equiv/inputs.sha
	@tools/eqcheck_job --top $(1) --netlist $(BUILD)/$(1)/synth/$(1).v --stages $(BUILD)/$(1)/synth/stages \
	    --libs $(LIBRARY_DIR)/liberty_SS.txt $(foreach lib,$(SRAM_LIBS),--macro-lib $(lib)) \
	    $(foreach box,$(2),--blackbox $(box)) --clock core_clk --clock ring_clk \
	    --work $(BUILD)/$(1)/equiv --budget $(EQCHECK_BUDGET) --threads $(EQCHECK_THREADS) -- $(RTL_FILES)
	@cd "$$$$(realpath $(BUILD)/$(1)/equiv)" && \
	    timeout $$$$(( $(EQCHECK_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; grep -E 'Verdict|rror' run.log | tail -n 5; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$$$status)"; exit 1; fi
	@grep Verdict $(BUILD)/$(1)/equiv/run.log > $$@

equiv-$(1): $(BUILD)/$(1)/equiv/passed.txt
.PHONY: equiv-$(1)
endef

$(eval $(call equivalence_level,mqe_bank,))
$(eval $(call equivalence_level,mqe_engine,mqe_bank))

equiv: equiv-mqe_bank
.PHONY: equiv
