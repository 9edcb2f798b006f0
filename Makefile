# GERBERA-MQE mass-quote engine: restricted library, synthesis and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all help library synth audit test-audit equiv ci-flow clean FORCE
FORCE:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

all: synth

help:
	@echo "make library       restricted cell list from the kit's Liberty (build/lib)"
	@echo "make synth         synthesis of mqe_bank and mqe_engine (build/LEVEL/synth)"
	@echo "make audit         barred cells in the synthesized netlists"
	@echo "make test-audit    the audit must fail on a netlist with a barred cell"
	@echo "make equiv         synthesized bank proved equal to its RTL (equiv-mqe_engine: the top)"
	@echo "make check-place-LEVEL  constraints, endpoints, macros and supplies of the placed level"
	@echo "make test-place-checks  each placement check must fail on a placed bank with one fault"
	@echo "make equiv-placed-mqe_bank  placed bank, scan and repair included, proved equal to its RTL"
	@echo "make early-LEVEL   early sign-off of the placed level (build/ci/early-LEVEL)"
	@echo "make ci-flow       CI's flow through placement, with its checks, in order"
	@echo "make scan-shift-LEVEL  shift through every chain of the level's netlist (GATE_NETLIST.LEVEL, placed by default)"
	@echo "make test-scan-shift   the shift check must fail on a bank chain that skips a flop"
	@echo "make xcheck-LEVEL  no control output unknown after reset, on the RTL and the netlist"
	@echo "make test-xcheck   the reset check must fail on a bank run without reset"

# RTL, package first
RTL_FILES := rtl/mqe_pkg.sv $(filter-out rtl/mqe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Restricted library, derived from the kit at build time. DONT_USE_FILE holds one
# barred cell a line and binds synthesis, repair, clock tree and ECO at both levels;
# the layout flow takes it as DONT_USE_CELLS.
LIBRARY_VTS := LVT RVT SLVT
LIBRARY_CORNERS := SS TT FF
LIBRARY_DIR := $(BUILD)/lib
LIBRARY_OPTIONS := --lib-dir $(PLATFORM_DIR)/lib/NLDM $(foreach vt,$(LIBRARY_VTS),--vt $(vt)) \
                   $(foreach corner,$(LIBRARY_CORNERS),--corner $(corner))
LIBERTY_INPUTS = $(shell scripts/derive_library --list-inputs $(LIBRARY_OPTIONS))
DONT_USE_FILE := $(LIBRARY_DIR)/dont_use.txt
DONT_USE_CELLS = $(shell cat $(DONT_USE_FILE))
DONT_USE_LIST := $(DONT_USE_FILE)
export DONT_USE_FILE

# The platform has one typical view of each SRAM
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Wire between the top's logic and each bank port (ps), out of the bank's port
# budgets as its constraints derive them; the top's synthesis must leave it free
BANK_PORT_WIRES := ent_*=35 res_*=280 rpt_*=105 core_rst_n=280 ring_*=350 scan_*=280

# The constraints source the sign-off's port budget helper
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

$(LIBRARY_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ scripts/derive_library $(LIBERTY_INPUTS) -- $(LIBRARY_OPTIONS)

$(DONT_USE_FILE): $(LIBRARY_DIR)/inputs.sha
	scripts/derive_library --out $(LIBRARY_DIR) $(LIBRARY_OPTIONS)

library: $(DONT_USE_FILE)

include tools/synth.mk
include tools/equiv.mk
include $(wildcard tools/layout.mk)
include $(wildcard tools/backend.mk)
include tools/sim.mk

# Cell audit of the synthesized netlists
audit: $(DONT_USE_FILE) $(BUILD)/mqe_bank/synth/mqe_bank.v $(BUILD)/mqe_engine/synth/mqe_engine.v
	scripts/audit_cells $(DONT_USE_FILE) $(BUILD)/mqe_bank/synth/mqe_bank.v $(BUILD)/mqe_engine/synth/mqe_engine.v

# The audit must fail on a netlist with a barred cell, and name that cell
test-audit: $(DONT_USE_FILE)
	@mkdir -p $(BUILD)/tests
	@if scripts/audit_cells $(DONT_USE_FILE) tests/cases/audit_banned.v > $(BUILD)/tests/audit_banned.txt; then \
	    echo "audit passed a netlist with a barred cell"; exit 1; fi
	@grep -q 'INVxp33_ASAP7_75t_R 1' $(BUILD)/tests/audit_banned.txt || \
	    { echo "audit did not name the barred cell"; cat $(BUILD)/tests/audit_banned.txt; exit 1; }
	@cat $(BUILD)/tests/audit_banned.txt
	@echo "audit failed on the planted cell, as it must"

# Early sign-off of each placed level: its constraints in every mode and corner, and its taps
EARLY_LEVELS := mqe_bank mqe_engine
.PHONY: $(addprefix early-,$(EARLY_LEVELS))
$(addprefix early-,$(EARLY_LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(BUILD)/ci/early-$*

# CI's flow through placement. Each step must pass before the next starts.
CI_FLOW := test-audit synth place-mqe_bank check-place-mqe_bank equiv-placed-mqe_bank \
           place-mqe_engine check-place-mqe_engine check-floorplan test-check-floorplan \
           test-place-checks early-mqe_bank early-mqe_engine

ci-flow:
	@for target in $(CI_FLOW); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$target || { echo "ci-flow: $$target failed"; exit 1; }; \
	    echo "ci-flow: $$target passed in $$(( $$(date +%s) - start )) s"; \
	done

clean:
	rm -rf $(LIBRARY_DIR) $(BUILD)/mqe_bank/synth $(BUILD)/mqe_engine/synth $(BUILD)/mqe_bank/equiv $(BUILD)/mqe_engine/equiv $(BUILD)/tests \
	    $(BUILD)/mqe_bank/equiv-placed $(BUILD)/ci

# Benches and mutants of each level, judged by the sign-off command
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: $(addprefix ci-function-,$(EARLY_LEVELS))
$(addprefix ci-function-,$(EARLY_LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-$*

# Own simulations of the placed netlists: scan shift and reset, each also seen failing
CI_SIMS := scan-shift-mqe_bank scan-shift-mqe_engine test-scan-shift xcheck-mqe_bank xcheck-mqe_engine test-xcheck

# The test command: everything CI runs on a change
.PHONY: ci
ci:
	$(MAKE) --no-print-directory ci-function-mqe_bank
	$(MAKE) --no-print-directory ci-function-mqe_engine
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory $(CI_SIMS)
	@echo "ci: 4 passed, 0 failed"

# Feed points of the top's supplies for IR drop, from its routed DEF (the file is committed)
.PHONY: feed-points
feed-points:
	scripts/feed_points $(BUILD)/mqe_engine/final/mqe_engine.def signoff/mqe_engine_power.toml

# Every level from a clean checkout to GDS, then the whole sign-off of the bank,
# then of the top, then the project's own checks. Runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory backend
	signoff run signoff/mqe_bank.toml
	signoff run signoff/mqe_engine.toml
	$(MAKE) --no-print-directory own-checks
