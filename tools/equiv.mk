# Equivalence of the synthesized and placed netlists with eqcheck, included by the Makefile

EQCHECK ?= eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
EQCHECK_BUDGET ?= 3600
EQCHECK_THREADS ?= 4

# One check: $(1) its name, $(2) the level, $(3) the netlist, $(4) modules left
# as black boxes, $(5) further options of the job. Only exit 0 passes; a
# time-out or no answer fails like a difference.
define equivalence_check
$(BUILD)/$(2)/$(1)/inputs.sha: FORCE $(3)
	@scripts/content_stamp $$@ $(3) $(BUILD)/$(2)/synth/stages $(RTL_FILES) \
	    tools/eqcheck_job $(LIBRARY_DIR)/liberty_SS.txt $(LIBRARY_DIR)/inputs.sha $(SRAM_LIBS) \
	    -- "$(EQCHECK_VERSION)" "$(GATESYN_VERSION)" "$(4)" "$(5)"

$(BUILD)/$(2)/$(1)/passed.txt: $(BUILD)/$(2)/$(1)/inputs.sha
	@tools/eqcheck_job --top $(2) --netlist $(3) --stages $(BUILD)/$(2)/synth/stages \
	    --libs $(LIBRARY_DIR)/liberty_SS.txt $(foreach lib,$(SRAM_LIBS),--macro-lib $(lib)) \
	    $(foreach box,$(4),--blackbox $(box)) --clock core_clk --clock ring_clk $(5) \
	    --work $(BUILD)/$(2)/$(1) --budget $(EQCHECK_BUDGET) --threads $(EQCHECK_THREADS) -- $(RTL_FILES)
	@cd "$$$$(realpath $(BUILD)/$(2)/$(1))" && \
	    timeout $$$$(( $(EQCHECK_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; grep -E 'Verdict|rror' run.log | tail -n 5; \
	    if [ $$$$status -ne 0 ]; then echo "$(1) of $(2) failed (exit $$$$status)"; exit 1; fi
	@grep Verdict $(BUILD)/$(2)/$(1)/run.log > $$@

$(1)-$(2): $(BUILD)/$(2)/$(1)/passed.txt
.PHONY: $(1)-$(2)
endef

# Synthesized netlists; the bank is a black box at the top
$(eval $(call equivalence_check,equiv,mqe_bank,$(BUILD)/mqe_bank/synth/mqe_bank.v,,))
$(eval $(call equivalence_check,equiv,mqe_engine,$(BUILD)/mqe_engine/synth/mqe_engine.v,mqe_bank,))

# The placed bank, with scan flops, stitched chains and repair buffers. Scan
# shift is held off, and the chain ends, which the RTL ties low, leave both sides.
PLACED_BANK_NETLIST := $(BUILD)/mqe_bank/placed.v

$(PLACED_BANK_NETLIST): FORCE
	@export STAGE=3_place NETLIST=$(abspath $@).new; $(mqe_bank_RUN) flow/scripts/export_netlist.tcl \
	    > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call equivalence_check,equiv-placed,mqe_bank,$(PLACED_BANK_NETLIST),,--constant scan_en=0 --remove-port scan_out))

equiv: equiv-mqe_bank
.PHONY: equiv
