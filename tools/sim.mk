# Scan shift and reset checks in Poppy, included by the Makefile

POPPY ?= poppy
POPPY_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_DIR := $(BUILD)/sim
simulate = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(POPPY_THREADS)

# Gate netlists: the placed ones today, build/LEVEL/final/LEVEL.v once routed.
# The engine's run takes the bank's netlist for all eight banks.
GATE_NETLIST.mqe_bank ?= $(PLACED_BANK_NETLIST)
GATE_NETLIST.mqe_engine ?= $(BUILD)/mqe_engine/placed.v
GATE_NETLISTS.mqe_bank = $(GATE_NETLIST.mqe_bank)
GATE_NETLISTS.mqe_engine = $(GATE_NETLIST.mqe_bank) $(GATE_NETLIST.mqe_engine)

# Chain lengths as the stitch step reported them
STITCH_LOG.mqe_bank ?= $(BUILD)/mqe_bank/logs/asap7/mqe_bank/base/3_1_place_gp_skip_io.log
STITCH_LOG.mqe_engine ?= $(BUILD)/mqe_engine/logs/asap7/mqe_engine/base/3_1_place_gp_skip_io.log
CHAIN_BLOCKS.mqe_engine = --block mqe_bank=$(SIM_DIR)/mqe_bank/chains.txt

# Cell models: the platform's RVT models, and renamed copies of them for the
# LVT and SLVT cells, which have the same functions. The platform's empty
# modules stand for the fill, tap and decap cells that a routed netlist may
# hold. Timing stays off.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
FLAVOUR_CELL_MODELS := $(SIM_DIR)/cells/asap7_lvt_slvt.v
CELL_MODELS = $(KIT_CELL_MODELS) $(FLAVOUR_CELL_MODELS)
SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v
GATE_OPTIONS := -nospecify

$(FLAVOUR_CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "No cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_MODELS); done > $@.new
	@mv $@.new $@

# The top's placed netlist, written like the bank's
$(BUILD)/mqe_engine/placed.v: FORCE
	@export STAGE=3_place NETLIST=$(abspath $@).new; $(mqe_engine_RUN) flow/scripts/export_netlist.tcl \
	    > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SIM_LEVELS := mqe_bank mqe_engine
.PHONY: $(foreach level,$(SIM_LEVELS),chains-$(level) scan-shift-$(level) xcheck-$(level)) \
        test-scan-shift test-xcheck scan-shift xcheck

# Per level: $(1) is the level
define SIM_LEVEL
# Chains traced in the netlist and held against the stitch report
chains-$(1): $$(GATE_NETLIST.$(1))
	@mkdir -p $(SIM_DIR)/$(1)
	@scripts/scan_chains $$(GATE_NETLIST.$(1)) --stitch-log $$(STITCH_LOG.$(1)) $$(CHAIN_BLOCKS.$(1)) \
	    --table $(SIM_DIR)/$(1)/chains.txt --order $(SIM_DIR)/$(1)/chain_order.txt > $(SIM_DIR)/$(1)/chains.log; \
	  status=$$$$?; cat $(SIM_DIR)/$(1)/chains.log; exit $$$$status

# Shift through every chain with scan_en high (and scan_mode at the top), both
# clocks at 10 ns
scan-shift-$(1): chains-$(1) $$(GATE_NETLISTS.$(1)) $(FLAVOUR_CELL_MODELS)
	@start=$$$$(date +%s); \
	$$(simulate) $(GATE_OPTIONS) $$(CELL_MODELS) $(SRAM_MODELS) $$(GATE_NETLISTS.$(1)) rtl/mqe_pkg.sv \
	    tb/scan_shift_check.sv tb/$(1)_scan_shift_tb.sv --top $(1)_scan_shift_tb \
	    +chains=$(SIM_DIR)/$(1)/chains.txt > $(SIM_DIR)/$(1)/scan_shift.log 2>&1; \
	  status=$$$$?; grep -E '^scan shift|ERROR|FATAL|rror:' $(SIM_DIR)/$(1)/scan_shift.log | cut -c1-200; \
	  echo "scan-shift-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  [ $$$$status -eq 0 ] && grep -q '^scan shift: all .* chains passed' $(SIM_DIR)/$(1)/scan_shift.log

# Four states from X: reset, idle, ring frames and a little traffic, on the
# RTL and then on the gate netlist
xcheck-$(1): $$(GATE_NETLISTS.$(1)) $(FLAVOUR_CELL_MODELS)
	@mkdir -p $(SIM_DIR)/$(1)
	@start=$$$$(date +%s); \
	$$(simulate) $(RTL_FILES) sim/*.v tb/$(1)_control_x_tb.sv --top $(1)_control_x_tb \
	    > $(SIM_DIR)/$(1)/control_x_rtl.log 2>&1; \
	  status=$$$$?; echo "RTL:"; grep -E '^control x|ERROR|FATAL|rror:' $(SIM_DIR)/$(1)/control_x_rtl.log | cut -c1-200; \
	  [ $$$$status -eq 0 ] && grep -q 'no control output unknown' $(SIM_DIR)/$(1)/control_x_rtl.log || exit 1; \
	$$(simulate) $(GATE_OPTIONS) $$(CELL_MODELS) $(SRAM_MODELS) $$(GATE_NETLISTS.$(1)) rtl/mqe_pkg.sv \
	    tb/$(1)_control_x_tb.sv --top $(1)_control_x_tb > $(SIM_DIR)/$(1)/control_x_gates.log 2>&1; \
	  status=$$$$?; echo "Netlist $$(GATE_NETLIST.$(1)):"; \
	  grep -E '^control x|ERROR|FATAL|rror:' $(SIM_DIR)/$(1)/control_x_gates.log | cut -c1-200; \
	  echo "xcheck-$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  [ $$$$status -eq 0 ] && grep -q 'no control output unknown' $(SIM_DIR)/$(1)/control_x_gates.log
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call SIM_LEVEL,$(level))))

chains-mqe_engine: chains-mqe_bank

# The shift check must fail on a bank whose chain 2 skips one flop (flop 501
# takes the scan input of flop 500), at that chain alone. The trace finds the
# branch, and the shift, run against the intact bank's table, finds the chain
# one flop short.
SKIP_NETLIST := $(BUILD)/tests/mqe_bank_scan_skip.v
SKIP_LOG := $(BUILD)/tests/mqe_bank_scan_skip

test-scan-shift: chains-mqe_bank $(FLAVOUR_CELL_MODELS)
	@mkdir -p $(BUILD)/tests
	@tclsh tests/cases/scan_skip_flop.tcl $(GATE_NETLIST.mqe_bank) $(SIM_DIR)/mqe_bank/chain_order.txt 2 500 $(SKIP_NETLIST)
	@if scripts/scan_chains $(SKIP_NETLIST) --stitch-log $(STITCH_LOG.mqe_bank) > $(SKIP_LOG)_chains.txt; then \
	  echo "the chain trace passed a skipped flop"; exit 1; fi
	@grep '^scan_chains: chain 2 branches' $(SKIP_LOG)_chains.txt || { echo "the chain trace missed the skipped flop"; exit 1; }
	@if $(simulate) $(GATE_OPTIONS) $(CELL_MODELS) $(SRAM_MODELS) $(SKIP_NETLIST) rtl/mqe_pkg.sv \
	    tb/scan_shift_check.sv tb/mqe_bank_scan_shift_tb.sv --top mqe_bank_scan_shift_tb \
	    +chains=$(SIM_DIR)/mqe_bank/chains.txt > $(SKIP_LOG)_shift.log 2>&1; then \
	  echo "the scan shift passed a skipped flop"; exit 1; fi
	@grep -E 'scan shift' $(SKIP_LOG)_shift.log
	@grep -qE '^scan shift: chain  2 .* [1-9][0-9]* wrong' $(SKIP_LOG)_shift.log && \
	  grep -q 'scan shift: 1 of 6 chains failed' $(SKIP_LOG)_shift.log || \
	  { echo "the scan shift did not single out chain 2"; exit 1; }
	@echo "the scan shift failed on the skipped flop, as it must"

# The reset check must fail on a bank run without reset
test-xcheck:
	@mkdir -p $(BUILD)/tests
	@if $(simulate) $(RTL_FILES) sim/*.v tb/mqe_bank_control_x_tb.sv --top mqe_bank_control_x_tb \
	    +reset_ring_cycles=0 > $(BUILD)/tests/mqe_bank_no_reset.log 2>&1; then \
	  echo "the reset check passed a run without reset"; exit 1; fi
	@grep -E '^control x: (ent_ready|res_valid|rpt_valid|ring_out_valid) is' $(BUILD)/tests/mqe_bank_no_reset.log | head -n 4
	@grep -qE '^control x: ent_ready is' $(BUILD)/tests/mqe_bank_no_reset.log || \
	  { echo "the reset check did not name an unknown output"; exit 1; }
	@echo "the reset check failed without reset, as it must"

scan-shift: $(foreach level,$(SIM_LEVELS),scan-shift-$(level))
xcheck: $(foreach level,$(SIM_LEVELS),xcheck-$(level))
