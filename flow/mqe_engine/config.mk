# Engine top level mqe_engine, with eight placed mqe_bank partitions

export DESIGN_NAME     = mqe_engine
export DESIGN_NICKNAME = mqe_engine
export PLATFORM        = asap7
export SDC_FILE        = $(dir $(DESIGN_CONFIG))../../constraints/mqe_engine_func.sdc

# Libraries, with the routed bank's abstract, timing views and GDS
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(dir $(DESIGN_CONFIG))../../build/mqe_bank/final/mqe_bank.lef
export ADDITIONAL_LIBS = $(dir $(DESIGN_CONFIG))../../build/mqe_bank/final/mqe_bank_slow.lib
export ADDITIONAL_GDS  = $(dir $(DESIGN_CONFIG))../../build/mqe_bank/final/mqe_bank.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(dir $(DESIGN_CONFIG))../../build/mqe_bank/final/mqe_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(dir $(DESIGN_CONFIG))../../build/mqe_bank/final/mqe_bank_fast.lib

# Floorplan: the outline follows from the bank's abstract, which the hook
# reads before the floorplan is made
export CORE_UTILIZATION    = 10
export PRE_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))../scripts/top_outline.tcl
export FOOTPRINT_TCL       = $(dir $(DESIGN_CONFIG))../scripts/restricted_cells.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export LAYER_PARASITICS_FILE = $(dir $(DESIGN_CONFIG))../scripts/top_wire_rc.tcl

# Partitions and keep-out, taps, power grid and scan flops
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_TAPCELL_TCL    = $(dir $(DESIGN_CONFIG))../scripts/row_taps.tcl
export PDN_TCL             = $(dir $(DESIGN_CONFIG))../scripts/top_pdn.tcl
export POST_PDN_TCL        = $(dir $(DESIGN_CONFIG))../scripts/scan_swap.tcl

# Placement, scan stitching and pins
export PLACE_DENSITY                 = 0.60
# Timing-driven placement keeps the buffers of its last repair, made on the
# spread-out placement at an overflow of 0.3 in the stock flow: 6,183
# buffers in the spine in r20, two and a half times what the routed wires
# need. Repaired on the final placement, 1,260 fewer reached global route.
export GPL_KEEP_OVERFLOW             = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../scripts/scan_stitch.tcl
export IO_PLACER_H                   = M4
# South pins stand in the channels between the south banks, on M5 and M7
export IO_PLACER_V                   = M5 M7
export PRE_IO_PLACEMENT_TCL          = $(dir $(DESIGN_CONFIG))../scripts/top_pins.tcl
# Every signal pin gets a buffer next to it, fixed there through global
# placement in place of the stock port buffers, which global placement pulls
# towards their logic: in release 1.2 the input pins carried up to 32 fF of
# wire
export DONT_BUFFER_PORTS             = 1
export PRE_GLOBAL_PLACE_TCL          = $(dir $(DESIGN_CONFIG))../scripts/pin_buffers.tcl
export POST_GLOBAL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))../scripts/pin_buffers_placed.tcl
export PIN_BUFFER_CELL               = BUFx8_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))../scripts/place_repair.tcl
export SKIP_REPORT_METRICS           = 1

# Clock tree on M5, balanced against the banks' insertion delay from their
# views, then setup and hold repair against the tree with the constraints
# read again
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))../scripts/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))../scripts/tree_repair.tcl
export SCAN_RESTITCH_TCL      = $(dir $(DESIGN_CONFIG))../scripts/scan_restitch.tcl
export TREE_SDC_FILE          = $(SDC_FILE)
# Hold is left to the ECO, which mends it on the routed wires with
# sign-off's extraction: the estimates of this stage and of global route
# padded hundreds of ends that the routed top did not need (tree_repair.tcl)
export TREE_HOLD_MARGIN       = none

# The tree stage estimates the built tree's wires at the values of M4 and M5,
# on which they are routed, in place of the platform's clock wire (51 ohm/um)
export TREE_CLOCK_WIRE_LAYERS = M4 M5

# The ingress registers at the west edge take in_ with a 0 ps minimum budget,
# which the clock's early and late derates turn into about 35 ps of hold to
# find at FF: about 1,800 hold buffers in r20. The clock gates of those and of
# the holding registers beside them hang on one tree net, so that they are
# clocked 15 ps before the registers' mean arrival at FF and the short paths
# between the two keep their hold. The skid and main registers of the report
# merge's output and hops have direct paths between them, and their gates
# hang on one net each, at the mean: 1,556 hold buffers there in r24.
export TREE_CLOCK_LEADS       = u_ingress.u_*_gate.u_icg 15 u_report_merge.u_out.* 0 \
                                u_report_merge.u_east_hop.* 0 u_report_merge.u_west_hop.* 0

# At global route the hold repair pads every end that meets its margin
# narrowly, at any margin of 0 or more: 1,700 buffers after all ends had met
# 5 ps in r12, on estimates that read the top's tree 40 to 100 ps slower than
# extraction does (r13). Even a margin just under 0, which pads only the
# ends that miss, padded 100 to 1,100 ends by the tree's shape in r37. No
# end misses hold by a nanosecond, so this margin leaves hold to the ECO;
# the stage's setup repair stays (without it, r14, setup missed by 4 ps).
export HOLD_SLACK_MARGIN      = -1000

# The ECO keeps 3 ps in hand on extracted wires. Timed flat with the banks'
# own clock networks, the top's tree reads a little differently, and with 3 ps
# the in_ paths into the west registers missed hold by 1.3 ps at FF (r25).
# Sign-off's extraction read those paths 5 ps tighter than the ECO's until
# the ECO's extraction counted the vias' resistance (r32).
export ECO_HOLD_MARGIN        = 3

# The ECO reads the constraints again on the routed tree, so that the port
# budgets count from the register that sign-off takes as the mean
export ECO_BUDGETS_ON_ROUTED_TREE = 1


# Global route: removal at the reset synchronizers against the shift
# budget before it, and a buffer at every port that meets logic after the
# route's repairs
export PRE_GLOBAL_ROUTE_TCL   = $(dir $(DESIGN_CONFIG))../scripts/reset_release.tcl
export POST_GLOBAL_ROUTE_TCL  = $(dir $(DESIGN_CONFIG))../scripts/port_buffers.tcl

# Final report: resistance of the power-only layers for its drop analysis
export PRE_FINAL_REPORT_TCL   = $(dir $(DESIGN_CONFIG))../scripts/top_layer_rc.tcl
