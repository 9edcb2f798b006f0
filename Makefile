# GERBERA-MQE mass-quote engine: restricted library, synthesis and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all help library synth audit test-audit equiv ci-flow clean own-checks test-own-checks FORCE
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
	@echo "make own-checks    the project's own sign-off checks of the final levels (build/own-checks/summary.txt)"
	@echo "make flat-timing   setup and hold of the engine flat, banks included, in every mode and corner"
	@echo "make port-clocks   clock arrival at the port registers of each level, the banks' under the top"
	@echo "make slvt-share    SLVT share of each level's final netlist"
	@echo "make audit-final   barred cells in the final netlists"
	@echo "make check-floorplan-final  floorplan, layer and scan targets on the routed databases"
	@echo "make test-own-checks  each own check must fail on a bad input"
	@echo "make views-mqe_engine  abstract and SS/TT/FF timing views of the routed engine (build/mqe_engine/final)"
	@echo "make sdc-LEVEL     stand-alone constraints of each mode and corner (build/LEVEL/final/LEVEL_MODE_CORNER.sdc)"
	@echo "make check-sdc-LEVEL  the stand-alone constraints against the router's written ones"
	@echo "make test-check-sdc   the constraints check must fail on wrong and missing port budgets and on the router's extraction"
	@echo "make bound-views-LEVEL  the level's timing views moved to the safe side of its routed netlist"
	@echo "make port-arcs     every port arc of both levels' views against their netlists, SS FF TT, four input drivers"
	@echo "make test-port-arcs  the port-arc comparison must fail on a view with an early arc"
	@echo "make test-port-arcs-drivers  it must fail on release 1.2's engine views with other input drivers"
	@echo "make handoff       every hand-off view of both levels (build/handoff)"
	@echo "make images        pictures of both routed levels in runs/images"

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

# Every level from a clean checkout to GDS with its bounded views, then the
# whole sign-off of the bank, then of the top, then the project's own checks,
# of which port-arcs reads both levels' views. Runs outside CI.
.PHONY: signoff
# SIGNOFF_FLAGS takes --record or --release for a run that decides
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 12
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory backend views-mqe_engine
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/mqe_bank.toml
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/mqe_engine.toml
	$(MAKE) --no-print-directory own-checks

# Timing views bounded by the routed netlist, and the comparison of every
# port arc. A session in sta times one level at one corner from one source:
# "netlist" is the routed netlist with its parasitics (the engine flat, with
# its banks), "raw" the view as the router writes it, "view" the bounded
# view. Each figure is taken at every port bit, edge of its data, output load
# in ARC_LOADS (fF) and clock slew in ARC_SLEWS (ps); scripts/port_arcs.tcl.
ARC_CORNERS        := SS FF TT
ARC_JUDGED_CORNERS := SS FF
ARC_LIMIT_PS       := 20
ARC_GUARD_PS       := 0.5
ARC_LOADS          := 0.5 4 16
ARC_SLEWS          := 5 40
ARC_JOBS           ?= 8
VIEW_NAME.SS := slow
VIEW_NAME.FF := fast
VIEW_NAME.TT := typical
# The derates that the level above gives the view's arcs: the top's own
ARC_EARLY_DERATE := $(shell sed -n 's/^set_timing_derate -early \([0-9.]*\) -cell_delay$$/\1/p' constraints/mqe_engine_func.sdc)
ARC_LATE_DERATE  := $(shell sed -n 's/^set_timing_derate -late \([0-9.]*\) -cell_delay$$/\1/p' constraints/mqe_engine_func.sdc)

# Input drivers of the bound and the comparison: the constraints' own
# (ARC_DRIVER), at every output load, and the restricted list's buffers from
# the weakest to the strongest (ARC_OTHER_DRIVERS) at an output load of
# ARC_DRIVER_LOAD, each in sessions of its own with a copy of the functional
# constraints that names it as the driving cell of every data input
ARC_DRIVER        := $(shell sed -n 's/^set_driving_cell -lib_cell \([A-Za-z0-9_]*\) .*/\1/p' constraints/mqe_engine_func.sdc)
ARC_OTHER_DRIVERS := BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R
ARC_DRIVER_LOAD   := 4
driver_sdc = $(OWN_DIR)/port-arcs/$(1)-$(2)-$(3).sdc

# A copy of level $(1)'s functional constraints at $(2) that names $(3) as
# the driving cell of every data input
define driver_constraints
sed 's/^set_driving_cell -lib_cell [A-Za-z0-9_]* /set_driving_cell -lib_cell $(3) /' constraints/$(1)_func.sdc > $(2) && \
grep -q '^set_driving_cell -lib_cell $(3) ' $(2) || { echo "no driving cell to replace in constraints/$(1)_func.sdc"; exit 1; }
endef
# A session of level $(1) at corner $(2) in the folder $(3), with the
# settings $(4) that name the source, at the output loads $(5) (default
# ARC_LOADS)
define arc_session
mkdir -p $(3) && \
LEVEL=$(1) MODE=func CORNER=$(2) WORK_DIR=$(3) SDC=constraints/$(1)_func.sdc ROUTER_SDC=$($(1)_RESULTS)/6_final.sdc \
  LIBERTY_LIST=$(LIBRARY_DIR)/liberty_$(2).txt MACRO_LIBERTY='$(SRAM_LIBS)' ARC_TABLE=$(3)/arcs.tsv \
  ARC_LOADS='$(or $(5),$(ARC_LOADS))' ARC_SLEWS='$(ARC_SLEWS)' $(4) \
  timeout $(OWN_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/port_arcs.tcl > $(3)/session.log 2>&1; \
echo $$? > $(3)/status
endef

# Corner and load of a session's target, bound-session-LEVEL-CORNER-netlist-loadLOAD
# or port-arcs-LEVEL-CORNER-netlist-loadLOAD
arc_target_corner = $(word 4,$(subst -, ,$(1)))
arc_target_load = $(patsubst load%,%,$(word 6,$(subst -, ,$(1))))

# A netlist is timed in one session for each output load, in the folders
# load-LOAD of $(1), since its parasitics are read once a session after the
# load is set. The sessions' tables are joined into $(1)/arcs.tsv, and
# $(1)/status is the first failing session's status, or 0.
netlist_load_session = $(call arc_session,$(1),$(2),$(3)/load-$(5),$(4) OUTPUT_LOAD=$(5),$(5))
define arc_join
status=0; : > $(1)/arcs.tsv; : > $(1)/session.log; \
for load in $(ARC_LOADS); do \
  code=$$(cat $(1)/load-$$load/status 2>/dev/null || echo none); \
  cat $(1)/load-$$load/session.log >> $(1)/session.log 2>/dev/null; \
  if [ "$$code" != 0 ]; then echo "load $$load: session status $$code" >> $(1)/session.log; \
    [ $$status != 0 ] || status=$$code; \
  else cat $(1)/load-$$load/arcs.tsv >> $(1)/arcs.tsv; fi; \
done; echo $$status > $(1)/status
endef

# Sources: the router's netlist and parasitics, sign-off's where it has run,
# and a view, whose ports are read from the router's netlist
router_source = NETLIST=$($(1)_RESULTS)/6_final.v SPEF=$($(1)_RESULTS)/6_final_rcx.spef \
  $(if $(filter mqe_engine,$(1)),BLOCK=mqe_bank BLOCK_NETLIST=$(mqe_bank_RESULTS)/6_final.v BLOCK_SPEF=$(mqe_bank_RESULTS)/6_final_rcx.spef)
final_source = NETLIST=$(call final_netlist,$(1)) SPEF=$(call final_spef,$(1),$(2)) \
  $(if $(filter mqe_engine,$(1)),BLOCK=mqe_bank BLOCK_NETLIST=$(call final_netlist,mqe_bank) BLOCK_SPEF=$(call final_spef,mqe_bank,$(2)))
view_source = NETLIST=$($(1)_RESULTS)/6_final.v VIEW_LIB=$(2)

# A folder's session must have ended with its table
define arc_status
code=$$(cat $(1)/status 2>/dev/null || echo none); \
if [ "$$code" != 0 ]; then echo "port arcs: the session in $(1) could not run (status $$code)"; \
  grep -v '^Warning' $(1)/session.log | tail -n 5; exit 1; fi
endef

# Bounded views: the router's views of each corner moved, port by port, to
# the safe side of the routed netlist by ARC_GUARD_PS (scripts/view_arcs
# bound). The views-LEVEL targets call this once the raw views are written
# into backend/raw_views.
ARC_LEVELS := mqe_bank mqe_engine
.PHONY: $(addprefix bound-views-,$(ARC_LEVELS))

define BOUND_VIEWS_LEVEL
$(BUILD)/$(1)/backend/bound_views/inputs.sha: FORCE
	@scripts/content_stamp $$@ $$(foreach corner,$(ARC_CORNERS),$(BUILD)/$(1)/backend/raw_views/$(1)_$$(VIEW_NAME.$$(corner)).lib) \
	  $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final_rcx.spef $$($(1)_RESULTS)/6_final.sdc \
	  $(if $(filter mqe_engine,$(1)),$$(mqe_bank_RESULTS)/6_final.v $$(mqe_bank_RESULTS)/6_final_rcx.spef) \
	  constraints/$(1)_func.sdc scripts/port_arcs.tcl scripts/final_load.tcl scripts/boundary_spef scripts/view_arcs \
	  -- loads='$(ARC_LOADS)' slews='$(ARC_SLEWS)' guard=$(ARC_GUARD_PS) derates=$(ARC_EARLY_DERATE),$(ARC_LATE_DERATE) \
	  drivers='$(ARC_DRIVER) $(ARC_OTHER_DRIVERS)' driver_load=$(ARC_DRIVER_LOAD)

$(BUILD)/$(1)/backend/bound_views/done: $(BUILD)/$(1)/backend/bound_views/inputs.sha $(DONT_USE_FILE)
	@$$(MAKE) --no-print-directory -j $(ARC_JOBS) $$(foreach corner,$(ARC_CORNERS),bound-session-$(1)-$$(corner)-netlist bound-session-$(1)-$$(corner)-raw \
	  $$(foreach driver,$(ARC_OTHER_DRIVERS),bound-session-$(1)-$$(corner)-$$(driver)))
	@mkdir -p $$($(1)_FINAL)
	@for corner in $(ARC_CORNERS); do \
	  folder=$(BUILD)/$(1)/backend/bound_views; \
	  $$(call arc_status,$$$$folder/$$$$corner-netlist); $$(call arc_status,$$$$folder/$$$$corner-raw); \
	  cp $$$$folder/$$$$corner-netlist/arcs.tsv $$$$folder/$$$$corner-drivers-netlist.tsv; \
	  cp $$$$folder/$$$$corner-raw/arcs.tsv $$$$folder/$$$$corner-drivers-raw.tsv; \
	  for driver in $(ARC_OTHER_DRIVERS); do \
	    for source in netlist raw; do \
	      $$(call arc_status,$$$$folder/$$$$corner-$$$$driver-$$$$source); \
	      awk -v driver=$$$$driver 'BEGIN { FS = OFS = "\t" } { $$$$4 = $$$$4 "/" driver; print }' \
	        $$$$folder/$$$$corner-$$$$driver-$$$$source/arcs.tsv >> $$$$folder/$$$$corner-drivers-$$$$source.tsv; \
	    done; \
	  done; \
	  case $$$$corner in SS) name=slow;; FF) name=fast;; TT) name=typical;; esac; \
	  scripts/view_arcs bound $(BUILD)/$(1)/backend/raw_views/$(1)_$$$$name.lib $$$$folder/$$$$corner-drivers-raw.tsv \
	    $$$$folder/$$$$corner-drivers-netlist.tsv --out $$$$folder/$(1)_$$$$name.lib \
	    --early-derate $(ARC_EARLY_DERATE) --late-derate $(ARC_LATE_DERATE) --guard $(ARC_GUARD_PS) || exit 1; \
	  cmp -s $$$$folder/$(1)_$$$$name.lib $$($(1)_FINAL)/$(1)_$$$$name.lib || \
	    cp $$$$folder/$(1)_$$$$name.lib $$($(1)_FINAL)/$(1)_$$$$name.lib; \
	done
	@touch $$@

bound-views-$(1): $(BUILD)/$(1)/backend/bound_views/done

$(foreach corner,$(ARC_CORNERS),bound-session-$(1)-$(corner)-netlist): bound-session-$(1)-%-netlist: \
  $(foreach load,$(ARC_LOADS),bound-session-$(1)-%-netlist-load$(load))
	@$$(call arc_join,$(BUILD)/$(1)/backend/bound_views/$$*-netlist)

$(foreach corner,$(ARC_CORNERS),$(foreach load,$(ARC_LOADS),bound-session-$(1)-$(corner)-netlist-load$(load))):
	@$$(call netlist_load_session,$(1),$$(call arc_target_corner,$$@),$(BUILD)/$(1)/backend/bound_views/$$(call arc_target_corner,$$@)-netlist,$$(call router_source,$(1)),$$(call arc_target_load,$$@))

$(foreach corner,$(ARC_CORNERS),bound-session-$(1)-$(corner)-raw): bound-session-$(1)-%-raw:
	@$$(call arc_session,$(1),$$*,$(BUILD)/$(1)/backend/bound_views/$$*-raw,$$(call view_source,$(1),$(CURDIR)/$(BUILD)/$(1)/backend/raw_views/$(1)_$$(VIEW_NAME.$$*).lib))

# The netlist and the raw view with the data inputs driven by another cell,
# bound-session-LEVEL-CORNER-DRIVER, at the output load ARC_DRIVER_LOAD
$(foreach corner,$(ARC_CORNERS),$(foreach driver,$(ARC_OTHER_DRIVERS),bound-session-$(1)-$(corner)-$(driver))):
	@mkdir -p $(BUILD)/$(1)/backend/bound_views
	@$$(call driver_constraints,$(1),$(BUILD)/$(1)/backend/bound_views/$$(word 4,$$(subst -, ,$$@))-$$(word 5,$$(subst -, ,$$@)).sdc,$$(word 5,$$(subst -, ,$$@)))
	@$$(call arc_session,$(1),$$(word 4,$$(subst -, ,$$@)),$(BUILD)/$(1)/backend/bound_views/$$(word 4,$$(subst -, ,$$@))-$$(word 5,$$(subst -, ,$$@))-netlist,$$(call router_source,$(1)) \
	  SDC=$(BUILD)/$(1)/backend/bound_views/$$(word 4,$$(subst -, ,$$@))-$$(word 5,$$(subst -, ,$$@)).sdc OUTPUT_LOAD=$(ARC_DRIVER_LOAD),$(ARC_DRIVER_LOAD))
	@$$(call arc_session,$(1),$$(word 4,$$(subst -, ,$$@)),$(BUILD)/$(1)/backend/bound_views/$$(word 4,$$(subst -, ,$$@))-$$(word 5,$$(subst -, ,$$@))-raw,$$(call view_source,$(1),$(CURDIR)/$(BUILD)/$(1)/backend/raw_views/$(1)_$$(VIEW_NAME.$$(word 4,$$(subst -, ,$$@))).lib) \
	  SDC=$(BUILD)/$(1)/backend/bound_views/$$(word 4,$$(subst -, ,$$@))-$$(word 5,$$(subst -, ,$$@)).sdc,$(ARC_DRIVER_LOAD))

# The comparison of every port arc of the level's final views with its final
# netlist and sign-off's parasitics where sign-off has run
$(foreach corner,$(ARC_CORNERS),port-arcs-$(1)-$(corner)-netlist): port-arcs-$(1)-%-netlist: \
  $(foreach load,$(ARC_LOADS),port-arcs-$(1)-%-netlist-load$(load))
	@$$(call arc_join,$$(OWN_DIR)/port-arcs/$(1)-$$*-netlist)

$(foreach corner,$(ARC_CORNERS),$(foreach load,$(ARC_LOADS),port-arcs-$(1)-$(corner)-netlist-load$(load))): $(DONT_USE_FILE)
	@$$(call netlist_load_session,$(1),$$(call arc_target_corner,$$@),$$(OWN_DIR)/port-arcs/$(1)-$$(call arc_target_corner,$$@)-netlist,$$(call final_source,$(1),$$(call arc_target_corner,$$@)),$$(call arc_target_load,$$@))

$(foreach corner,$(ARC_CORNERS),port-arcs-$(1)-$(corner)-view): port-arcs-$(1)-%-view: $(DONT_USE_FILE)
	@$$(call arc_session,$(1),$$*,$$(OWN_DIR)/port-arcs/$(1)-$$*-view,$$(call view_source,$(1),$$($(1)_FINAL)/$(1)_$$(VIEW_NAME.$$*).lib))
endef
$(foreach level,$(ARC_LEVELS),$(eval $(call BOUND_VIEWS_LEVEL,$(level))))

define DRIVER_SESSIONS
port-arcs-$(1)-$(2)-$(3): $(DONT_USE_FILE)
	@mkdir -p $$(OWN_DIR)/port-arcs
	@$$(call driver_constraints,$(1),$$(call driver_sdc,$(1),$(2),$(3)),$(3))
	@$$(call arc_session,$(1),$(2),$$(OWN_DIR)/port-arcs/$(1)-$(2)-$(3)-netlist,$$(call final_source,$(1),$(2)) \
	  SDC=$$(call driver_sdc,$(1),$(2),$(3)) OUTPUT_LOAD=$(ARC_DRIVER_LOAD),$(ARC_DRIVER_LOAD))
	@$$(call arc_session,$(1),$(2),$$(OWN_DIR)/port-arcs/$(1)-$(2)-$(3)-view,$$(call view_source,$(1),$$($(1)_FINAL)/$(1)_$$(VIEW_NAME.$(2)).lib) \
	  SDC=$$(call driver_sdc,$(1),$(2),$(3)),$(ARC_DRIVER_LOAD))
endef
$(foreach level,$(ARC_LEVELS),$(foreach corner,$(ARC_CORNERS),$(foreach driver,$(ARC_OTHER_DRIVERS),\
  $(eval $(call DRIVER_SESSIONS,$(level),$(corner),$(driver))))))

# Every port arc of both levels' final views against their netlists: no
# figure on the optimistic side at SS and FF, and none more than
# ARC_LIMIT_PS pessimistic, with each input driver; TT is shown for
# information. The worst of each port and figure goes to
# $(OWN_DIR)/port-arcs/LEVEL_CORNER.tsv for the constraints' driver and to
# LEVEL_CORNER_DRIVER.tsv for each other. port-arcs-compare times the views
# and netlists that stand in the build, and makes nothing else.
.PHONY: port-arcs port-arcs-compare
port-arcs: views-mqe_bank views-mqe_engine
	@$(MAKE) --no-print-directory port-arcs-compare

port-arcs-compare:
	@[ -n "$(ARC_DRIVER)" ] || { echo "port_arcs: no driving cell in constraints/mqe_engine_func.sdc"; exit 1; }
	@$(MAKE) --no-print-directory -j $(ARC_JOBS) $(foreach level,$(ARC_LEVELS),$(foreach corner,$(ARC_CORNERS),port-arcs-$(level)-$(corner)-netlist port-arcs-$(level)-$(corner)-view \
	  $(foreach driver,$(ARC_OTHER_DRIVERS),port-arcs-$(level)-$(corner)-$(driver))))
	@status=0; folder=$(OWN_DIR)/port-arcs; \
	for level in $(ARC_LEVELS); do for corner in $(ARC_CORNERS); do for driver in $(ARC_DRIVER) $(ARC_OTHER_DRIVERS); do \
	  if [ $$driver = $(ARC_DRIVER) ]; then run=$$folder/$$level-$$corner; name=$${level}_$$corner; \
	  else run=$$folder/$$level-$$corner-$$driver; name=$${level}_$${corner}_$$driver; fi; \
	  for source in netlist view; do \
	    code=$$(cat $$run-$$source/status 2>/dev/null || echo none); \
	    if [ "$$code" != 0 ]; then echo "port_arcs $$level $$corner $$driver $$source: could not run (status $$code)"; \
	      grep -v '^Warning' $$run-$$source/session.log | tail -n 5; status=1; continue 2; fi; \
	  done; \
	  if echo " $(ARC_JUDGED_CORNERS) " | grep -q " $$corner "; then limit="--limit $(ARC_LIMIT_PS)"; else limit=""; fi; \
	  scripts/view_arcs compare $$run-view/arcs.tsv $$run-netlist/arcs.tsv \
	    --level $$level --corner "$$corner $$driver" $$limit --table $$folder/$$name.tsv > $$folder/$$name.txt; \
	  code=$$?; cat $$folder/$$name.txt; \
	  if [ -z "$$limit" ]; then echo "  ($$corner for information, not judged)"; \
	  elif [ $$code != 0 ]; then status=1; fi; \
	done; done; done; \
	echo "port-arcs: $$([ $$status = 0 ] && echo met || echo MISS)"; exit $$status

# The comparison must fail on the bank's fast view with the clock-to-output
# arcs of rpt_data[16] moved 30 ps earlier, and name that port
.PHONY: test-port-arcs
test-port-arcs: $(DONT_USE_FILE)
	@mkdir -p $(TEST_DIR)/port-arcs
	@python3 tests/cases/early_view_arc.py $(mqe_bank_FINAL)/mqe_bank_fast.lib 'rpt_data[16]' -30 $(TEST_DIR)/port-arcs/mqe_bank_fast.lib
	@$(call arc_session,mqe_bank,FF,$(TEST_DIR)/port-arcs/view,$(call view_source,mqe_bank,$(CURDIR)/$(TEST_DIR)/port-arcs/mqe_bank_fast.lib))
	@$(foreach load,$(ARC_LOADS),$(call netlist_load_session,mqe_bank,FF,$(TEST_DIR)/port-arcs/netlist,$(call final_source,mqe_bank,FF),$(load)) &&) true
	@$(call arc_join,$(TEST_DIR)/port-arcs/netlist)
	@$(call arc_status,$(TEST_DIR)/port-arcs/view); $(call arc_status,$(TEST_DIR)/port-arcs/netlist)
	@if scripts/view_arcs compare $(TEST_DIR)/port-arcs/view/arcs.tsv $(TEST_DIR)/port-arcs/netlist/arcs.tsv \
	    --level mqe_bank --corner FF --limit $(ARC_LIMIT_PS) > $(TEST_DIR)/port-arcs/comparison.txt; then \
	  cat $(TEST_DIR)/port-arcs/comparison.txt; echo "the port-arc comparison passed a view with an early arc"; exit 1; fi
	@grep -E '^  OPTIMISTIC rpt_data\[16\] late (rise|fall)|^view_arcs' $(TEST_DIR)/port-arcs/comparison.txt
	@grep -qE '^  OPTIMISTIC rpt_data\[16\] late (rise|fall) by [1-9][0-9]\.[0-9]+ ps' $(TEST_DIR)/port-arcs/comparison.txt || \
	  { echo "the port-arc comparison did not name rpt_data[16]'s late arc"; exit 1; }
	@echo "the port-arc comparison failed on the early arc, as it must"

# The comparison must fail on release 1.2's engine views, whose input pins
# carried their wires' whole capacitance: the release commit is built again
# in a folder of its own, and this commit's comparison times that build. It
# must find optimistic input checks with another driver than the
# constraints' own, and none with that one.
RELEASE_1_2      := 8e863fd
TEST_RELEASE_DIR := $(BUILD)/tests/release-1.2
.PHONY: test-port-arcs-drivers
test-port-arcs-drivers:
	@mkdir -p $(TEST_RELEASE_DIR)/build
	@[ -d $(TEST_RELEASE_DIR)/mqe ] || { git clone -q $(CURDIR) $(TEST_RELEASE_DIR)/mqe && \
	  git -C $(TEST_RELEASE_DIR)/mqe checkout -q $(RELEASE_1_2); }
	@[ "$$(git -C $(TEST_RELEASE_DIR)/mqe rev-parse --short=7 HEAD)" = $(RELEASE_1_2) ] || \
	  { echo "$(TEST_RELEASE_DIR)/mqe is not at $(RELEASE_1_2)"; exit 1; }
	@ln -sfn $(abspath $(TEST_RELEASE_DIR))/build $(TEST_RELEASE_DIR)/mqe/build
	@{ $(MAKE) -C $(TEST_RELEASE_DIR)/mqe --no-print-directory synth && \
	  $(MAKE) -C $(TEST_RELEASE_DIR)/mqe --no-print-directory backend views-mqe_engine; } \
	  > $(TEST_RELEASE_DIR)/build.log 2>&1 || { tail -n 20 $(TEST_RELEASE_DIR)/build.log; exit 1; }
	@release=$(abspath $(TEST_RELEASE_DIR))/build; \
	if $(MAKE) --no-print-directory port-arcs-compare BUILD=$$release OWN_DIR=$(TEST_RELEASE_DIR)/own-checks \
	    mqe_bank_WORK=$$release/mqe_bank mqe_engine_WORK=$$release/mqe_engine > $(TEST_RELEASE_DIR)/port-arcs.txt 2>&1; then \
	  cat $(TEST_RELEASE_DIR)/port-arcs.txt; echo "the port-arc comparison passed release 1.2's engine views"; exit 1; fi
	@grep -E '^view_arcs |^port-arcs:|could not run' $(TEST_RELEASE_DIR)/port-arcs.txt
	@! grep -q 'could not run' $(TEST_RELEASE_DIR)/port-arcs.txt || { echo "a session of the comparison could not run"; exit 1; }
	@grep -qE '^view_arcs mqe_engine (SS|FF) $(ARC_DRIVER): 0 optimistic, 0 missing' $(TEST_RELEASE_DIR)/port-arcs.txt || \
	  { echo "the comparison did not pass release 1.2's engine views with the constraints' driver"; exit 1; }
	@grep -qE '^view_arcs mqe_engine (SS|FF) BUFx2_ASAP7_75t_R: [1-9][0-9]* optimistic' $(TEST_RELEASE_DIR)/port-arcs.txt || \
	  { echo "the comparison did not find release 1.2's engine views optimistic with BUFx2"; exit 1; }
	@echo "the port-arc comparison failed on release 1.2's engine views with other drivers, as it must"

# Own sign-off checks of the final levels: what the sign-off command leaves out.
# Netlists and parasitics come from the sign-off's export of each level where
# it has run, else from the router's final files.
OWN_DIR := $(BUILD)/own-checks
OWN_JOBS ?= 3
OWN_TIMEOUT ?= 40m
OWN_CHECKS := flat-timing port-clocks port-arcs slvt-share audit-final check-floorplan-final scan-shift-final xcheck-final
SLVT_MAX_PERCENT := 32
TIMING_CORNERS := SS FF TT
CLOCK_CORNERS := SS FF
.PHONY: $(OWN_CHECKS)

final_netlist = $(firstword $(wildcard $(BUILD)/signoff/$(1)/layout/final.v) $($(1)_RESULTS)/6_final.v)
final_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(2).spef) $($(1)_RESULTS)/6_final_rcx.spef)

# A timer session of level $(1) in mode $(2) and corner $(3), with the script
# $(4), in the folder $(5), and settings $(6) in place of the defaults; the
# engine is linked with its banks. The session's exit status is kept, since a
# miss must not stop the other sessions.
define timer_session
mkdir -p $(5) && \
LEVEL=$(1) MODE=$(2) CORNER=$(3) WORK_DIR=$(5) SDC=constraints/$(1)_$(2).sdc \
  LIBERTY_LIST=$(LIBRARY_DIR)/liberty_$(3).txt MACRO_LIBERTY='$(SRAM_LIBS)' \
  NETLIST=$(call final_netlist,$(1)) SPEF=$(call final_spef,$(1),$(3)) ROUTED_DB=$($(1)_RESULTS)/6_final.odb \
  $(if $(filter mqe_engine,$(1)),BLOCK=mqe_bank BLOCK_NETLIST=$(call final_netlist,mqe_bank) \
    BLOCK_SPEF=$(call final_spef,mqe_bank,$(3)) BLOCK_ROUTED_DB=$(mqe_bank_RESULTS)/6_final.odb) \
  $(6) timeout $(OWN_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(4) > $(5)/session.log 2>&1; \
echo $$? > $(5)/status
endef

# Verdict of the sessions $(3) of check $(1), whose figure lines start with $(2)
define session_verdict
status=0; for session in $(3); do \
  folder=$(OWN_DIR)/$(1)/$$session; code=$$(cat $$folder/status 2>/dev/null || echo none); \
  if [ "$$code" = 0 ] || [ "$$code" = 1 ]; then grep -v '^Warning' $$folder/session.log; \
  else echo "$(2) $$session: could not run (status $$code), see $$folder/session.log"; \
    grep -v '^Warning' $$folder/session.log | tail -n 5; fi; \
  [ "$$code" = 0 ] || status=1; \
done; \
echo "$(1): $$([ $$status = 0 ] && echo met || echo MISS)"; exit $$status
endef

# Flat timing of the engine, every mode and corner, a session each
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(mode)-$(corner)))
.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(DONT_USE_FILE)
	@$(call timer_session,mqe_engine,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),scripts/flat_timing.tcl,$(OWN_DIR)/flat-timing/$*)

flat-timing:
	@$(MAKE) --no-print-directory -j $(OWN_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@$(call session_verdict,flat-timing,flat_timing,$(FLAT_SESSIONS))

# Port registers' clock arrival, each level alone and the engine flat, functional mode
CLOCK_SESSIONS := $(foreach level,mqe_bank mqe_engine,$(foreach corner,$(CLOCK_CORNERS),$(level)-$(corner)))
.PHONY: $(addprefix port-clocks-,$(CLOCK_SESSIONS))
$(addprefix port-clocks-,$(CLOCK_SESSIONS)): port-clocks-%: $(DONT_USE_FILE)
	@$(call timer_session,$(word 1,$(subst -, ,$*)),func,$(word 2,$(subst -, ,$*)),scripts/port_clocks.tcl,$(OWN_DIR)/port-clocks/$*)

port-clocks:
	@$(MAKE) --no-print-directory -j $(OWN_JOBS) $(addprefix port-clocks-,$(CLOCK_SESSIONS))
	@$(call session_verdict,port-clocks,port_clocks,$(CLOCK_SESSIONS))

# SLVT share and cell audit of both final netlists
slvt-share: $(DONT_USE_FILE)
	@scripts/slvt_share $(LIBRARY_DIR)/cell_table.tsv $(SLVT_MAX_PERCENT) \
	  $(call final_netlist,mqe_bank) $(call final_netlist,mqe_engine) && echo "slvt-share: met" || \
	  { status=$$?; echo "slvt-share: MISS"; exit $$status; }

audit-final: $(DONT_USE_FILE)
	@scripts/audit_cells $(DONT_USE_FILE) $(call final_netlist,mqe_bank) $(call final_netlist,mqe_engine) && \
	  echo "audit-final: met" || { status=$$?; echo "audit-final: MISS"; exit $$status; }

# Scan shift through every chain and the reset X-check, on the final
# netlists. The chains were stitched again at the clock tree stage, so the
# trace is held against that stage's report.
FINAL_SIM = SIM_DIR=$(BUILD)/sim-final \
  GATE_NETLIST.mqe_bank=$(call final_netlist,mqe_bank) GATE_NETLIST.mqe_engine=$(call final_netlist,mqe_engine) \
  STITCH_LOG.mqe_bank=$(mqe_bank_WORK)/logs/asap7/mqe_bank/base/4_1_cts.log \
  STITCH_LOG.mqe_engine=$(mqe_engine_WORK)/logs/asap7/mqe_engine/base/4_1_cts.log
.PHONY: scan-shift-final xcheck-final
scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift $(FINAL_SIM) && echo "scan-shift-final: met" || \
	  { echo "scan-shift-final: MISS"; exit 1; }

xcheck-final:
	@$(MAKE) --no-print-directory xcheck $(FINAL_SIM) && echo "xcheck-final: met" || \
	  { echo "xcheck-final: MISS"; exit 1; }

# Every own check in turn, each with its log and a line in the summary; a
# check that stops without its verdict counts as a miss
own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/summary.txt
	@status=0; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1 || status=1; \
	  verdict=$$(grep -E "^$$check: (met|MISS)" $(OWN_DIR)/$$check.log | tail -n 1); \
	  [ -n "$$verdict" ] || { verdict="$$check: could not run"; status=1; }; \
	  echo "$$verdict, $$(( $$(date +%s) - start )) s, $(OWN_DIR)/$$check.log" | tee -a $(OWN_DIR)/summary.txt; \
	done; \
	echo >> $(OWN_DIR)/summary.txt; \
	grep -hE '^(flat_timing|port_clocks|view_arcs) |: SLVT |banned instances|^scan shift: all|^control x: no|MISS$$' $(addprefix $(OWN_DIR)/,$(addsuffix .log,$(OWN_CHECKS))) \
	  >> $(OWN_DIR)/summary.txt; \
	exit $$status

# Each own check must fail on a bad input. Flat timing gets 400 ps more setup
# uncertainty on core_clk, port clocks a bank netlist whose ent_ready register
# is clocked through eight more buffers, the SLVT share a netlist that is half
# SLVT, the audit a netlist with a barred cell, and the routed floorplan check
# a stray wire in each level.
TEST_DIR := $(BUILD)/tests/own-checks
.PHONY: test-flat-timing test-port-clocks test-slvt-share test-audit-final
test-flat-timing: $(DONT_USE_FILE)
	@$(call timer_session,mqe_engine,func,SS,scripts/flat_timing.tcl,$(TEST_DIR)/flat-timing,SDC=tests/cases/engine_func_tight.sdc)
	@grep -v '^Warning' $(TEST_DIR)/flat-timing/session.log | grep -E '^flat_timing|setup +WNS'
	@[ "$$(cat $(TEST_DIR)/flat-timing/status)" = 1 ] || { echo "flat timing did not fail on a tight clock"; exit 1; }
	@grep -qE '^flat_timing func SS: setup WNS -[0-9.]+ .*: MISS$$' $(TEST_DIR)/flat-timing/session.log || \
	  { echo "flat timing did not report the negative setup slack"; exit 1; }
	@echo "flat timing failed on the tight clock, as it must"

# A flat session must refuse to time nets that cross a bank's edge without
# their wire: fed the crossing nets named after the banks' inner nets, whose
# networks the timer drops, it stops and names them
.PHONY: test-crossing-wires
test-crossing-wires: $(DONT_USE_FILE)
	@$(call timer_session,mqe_engine,func,FF,scripts/flat_timing.tcl,$(TEST_DIR)/crossing-wires,BOUNDARY_JOIN=$(CURDIR)/tests/cases/inner_named_boundary)
	@grep -E 'cross the blocks|without wire' $(TEST_DIR)/crossing-wires/session.log
	@[ "$$(cat $(TEST_DIR)/crossing-wires/status)" = 2 ] || { echo "flat timing ran on crossing nets without wire"; exit 1; }
	@grep -qE '^crossing nets without wire: [^ ]' $(TEST_DIR)/crossing-wires/session.log || \
	  { echo "flat timing did not name the crossing nets without wire"; exit 1; }
	@echo "flat timing refused the crossing nets without wire, as it must"

test-port-clocks: $(DONT_USE_FILE)
	@mkdir -p $(TEST_DIR)/port-clocks
	@tclsh tests/cases/late_port_clock.tcl $(call final_netlist,mqe_bank) $(TEST_DIR)/port-clocks/late_clock.v
	@$(call timer_session,mqe_bank,func,SS,scripts/port_clocks.tcl,$(TEST_DIR)/port-clocks,NETLIST=$(TEST_DIR)/port-clocks/late_clock.v)
	@grep -E '^  core_clk +all|^port_clocks' $(TEST_DIR)/port-clocks/session.log
	@[ "$$(cat $(TEST_DIR)/port-clocks/status)" = 1 ] || { echo "the port clock check did not fail on a late register"; exit 1; }
	@grep -qE 'at u_input\.ent_ready[^,]*, [1-9][0-9]* over' $(TEST_DIR)/port-clocks/session.log || \
	  { echo "the port clock check did not name the late register"; exit 1; }
	@echo "the port clock check failed on the late register, as it must"

test-slvt-share: $(DONT_USE_FILE)
	@if scripts/slvt_share $(LIBRARY_DIR)/cell_table.tsv $(SLVT_MAX_PERCENT) tests/cases/slvt_heavy.v; then \
	  echo "the SLVT share passed a netlist that is half SLVT"; exit 1; fi
	@echo "the SLVT share failed on the netlist that is half SLVT, as it must"

test-audit-final: test-audit

test-own-checks:
	@status=0; for test in test-flat-timing test-crossing-wires test-port-clocks test-port-arcs test-port-arcs-drivers test-slvt-share test-audit-final test-check-floorplan-final; do \
	  $(MAKE) --no-print-directory $$test || { echo "$$test: the check did not fail as it must"; status=1; }; \
	done; exit $$status

# Hand-off views of both levels: GDS, DEF, abstract, timing views at each
# corner, netlist, SPEF and stand-alone constraints of each mode and corner,
# and the cell audit. The constraints are checked before they are copied.
# Pictures of both routed levels for the README and runs/, made smaller and
# reduced to 256 colours from the viewer's pictures of the final DEFs
IMAGES_DIR := runs/images
.PHONY: images
images: final-image-mqe_bank final-image-mqe_engine
	magick $(BUILD)/mqe_engine/final/mqe_engine.png -resize 1200x -colors 256 $(IMAGES_DIR)/mqe_engine_routed.png
	magick $(BUILD)/mqe_bank/final/mqe_bank.png -resize 900x -colors 256 $(IMAGES_DIR)/mqe_bank_routed.png

HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: backend views-mqe_engine sdc-mqe_bank sdc-mqe_engine
	$(MAKE) --no-print-directory check-sdc-mqe_bank check-sdc-mqe_engine
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for level in mqe_bank mqe_engine; do \
	  final=$(BUILD)/$$level/final; results=$(BUILD)/$$level/results/asap7/$$level/base; \
	  cp $$final/$$level.gds $$final/$$level.def $$final/$$level.lef $(HANDOFF)/ && \
	  cp $$final/$${level}_slow.lib $$final/$${level}_typical.lib $$final/$${level}_fast.lib $(HANDOFF)/ && \
	  cp $$final/$${level}_func_*.sdc $$final/$${level}_shift_*.sdc $(HANDOFF)/ && \
	  cp $$results/6_final.v $(HANDOFF)/$$level.v && \
	  cp $$results/6_final_rcx.spef $(HANDOFF)/$$level.spef || exit 1; \
	done
	scripts/audit_cells $(DONT_USE_FILE) $(HANDOFF)/mqe_bank.v $(HANDOFF)/mqe_engine.v > $(HANDOFF)/audit.txt
	@ls $(HANDOFF)
