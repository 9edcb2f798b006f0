# Bank partition mqe_bank, hardened once and placed eight times in mqe_engine

export DESIGN_NAME     = mqe_bank
export DESIGN_NICKNAME = mqe_bank
export PLATFORM        = asap7
export SDC_FILE        = $(dir $(DESIGN_CONFIG))../../constraints/mqe_bank_func.sdc

# Libraries: flops and clock buffers in the first Vt, both corners for repair
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: starting utilization of cells and macros over the core
export CORE_UTILIZATION    = 52
export CORE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))../scripts/bank_outline.tcl
export FOOTPRINT_TCL       = $(dir $(DESIGN_CONFIG))../scripts/restricted_cells.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Macros, taps, power grid and scan flops
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))../scripts/bank_macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export POST_TAPCELL_TCL    = $(dir $(DESIGN_CONFIG))../scripts/row_taps.tcl
export PDN_TCL             = $(dir $(DESIGN_CONFIG))../scripts/bank_pdn.tcl
export POST_PDN_TCL        = $(dir $(DESIGN_CONFIG))../scripts/scan_swap.tcl

# Placement, scan stitching and pins
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../scripts/scan_stitch.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(dir $(DESIGN_CONFIG))../scripts/bank_pins.tcl
export POST_DETAIL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))../scripts/place_repair.tcl
export SKIP_REPORT_METRICS           = 1

# Clock tree on M5 with the memories on the register tree, then setup and
# hold repair against the tree with the constraints read again
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))../scripts/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))../scripts/tree_repair.tcl
export SCAN_RESTITCH_TCL      = $(dir $(DESIGN_CONFIG))../scripts/scan_restitch.tcl
export TREE_SDC_FILE          = $(SDC_FILE)
# Hold is repaired here up to the ECO's 6 ps on placement estimates, which
# came within 5 ps of extraction in r21; the ECO mends what misses once routed
export TREE_HOLD_MARGIN       = 6

# No repair at global route: its estimates read the clock tree slower than
# extraction does, and its hold repair pads ends that just meet (491 buffers
# for 95 ends in r12). The ECO repairs hold on extracted wires and keeps 6 ps
# in hand, which flat timing of the engine takes from the bank's own ends.
export SKIP_INCREMENTAL_REPAIR = 1
export ECO_HOLD_MARGIN        = 6

# Global route: a buffer at every port that meets logic after the route's
# repairs, so that the timing views see one driver or load at each port
export POST_GLOBAL_ROUTE_TCL  = $(dir $(DESIGN_CONFIG))../scripts/port_buffers.tcl
