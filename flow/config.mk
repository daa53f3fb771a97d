PDV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDV_FLOW := $(PDV_ROOT)/flow

export DESIGN_NAME = pdv
export DESIGN_NICKNAME = pdv
export PLATFORM = asap7
# revision 4, the patched copy that make rev4-source writes
export VERILOG_FILES = $(sort $(wildcard $(PDV_ROOT)/build/rev4/src/rtl/*.v))
export SDC_FILE = $(PDV_ROOT)/constraints/pdv_func.sdc

# ORFS drops SDC_FILE after synthesis, and the stage checks and the clock tree step read the
# committed constraints again
export PDV_FUNC_SDC = $(SDC_FILE)
export PDV_SHIFT_SDC = $(PDV_ROOT)/constraints/pdv_shift.sdc

# scan_en stays free in every flow session, see the functional constraints
export PDV_SCAN_EN_FREE = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt. Synthesis maps to the first flavour, which also gives the ties and the clock tree. The
# timing repair may use SLVT, and RVT serves the hold buffers and the leakage recovery.
export ASAP7_USE_VT = LVT SLVT RVT

# synthesis
export SYNTH_SCRIPT = $(PDV_FLOW)/synth.tcl
export SYNTH_KEEP_MODULES = pdv_intake pdv_checksum pdv_engine pdv_scatter_combine \
                            pdv_bank pdv_ref_path pdv_compare pdv_control
export ABC_CLOCK_PERIOD_IN_PS = 1000
export PDV_LEAF_GATE_MIN_FLOPS = 8

# No adder cells and no early ABC pass, so that the one ABC run maps every path for delay.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan. The core was frozen with the RTL at 47% starting utilization and 1.5:1: 3,743 sites
# by 499 rows, inside a margin of 2.16 um.
export PDV_CORE_SIZE = 202.122 134.73
export PDV_TARGET_UTILIZATION = 0.47
export PDV_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PDV_FLOW)/core_size.tcl
export POST_FLOORPLAN_TCL = $(PDV_FLOW)/scan_swap.tcl
# Leaf clock gates are clocked this many ps before their registers, the median over the 96 leaf
# gates of the tree of run route-6 (71 to 127 ps). Placement sees their clock pins that early.
export PDV_GATE_EARLY = 85

# Pins are placed and fixed in the floorplan step, so the io placement step of ORFS finds
# none left to place.
export FOOTPRINT_TCL = $(PDV_FLOW)/pins.tcl

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(PDV_FLOW)/macros.tcl
export PDV_MACRO_CHANNEL = 5.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(PDV_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PDV_FLOW)/floorplan_checks.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PDV_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PDV_FLOW)/place_checks.tcl
export PDV_SCAN_CHAINS = 16
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(PDV_FLOW)/clock_prepare.tcl
# No dummy loads: the tree builder hung 491 inverters on the tree of route-13 for balance, and
# they took about 0.45 mW of clock power at TT for a spread that the leaf trim and the late branch
# steps below set anyway (runs cts-e0 and cts-e6, placement parasitics). The leaves keep BUFx12,
# since a leaf's power is mostly its registers' clock pins and wire: BUFx6f leaves saved 0.3 mW
# but raised the worst clock pin slew from 46.3 to 50.9 ps (run cts-e3), past what route-13
# reached once routed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 60
export PDV_CHAIN_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PDV_FLOW)/clock_finish.tcl
# Leaf nets of clk more than this many ps early get another buffer stage, and branches more than
# this many ps late move up one stage (clock_finish.tcl).
export PDV_LEAF_BAND = 15

# Timing repair, margins in ps. Hold is repaired to 5 ps before routing, and the ECO stage
# repairs it again on the routed database with extracted parasitics (flow/eco_hold.tcl), so the
# margin no longer has to cover the up to 15 ps that extraction takes from the shift paths. From
# route-11's placement this margin left 145 endpoints under the ECO's 5 ps target, which took 157
# buffers (hold-4), and 10 ps left 15 for 16 buffers but placed about 1,000 more hold buffers
# before routing (hold-2).
# Read slews on the long scan_en nets came out up to a quarter above the global route estimate,
# so slew is repaired with that much to spare.
export HOLD_SLACK_MARGIN = 5
# Hold buffers are RVT: the resizer takes BUFx2_ASAP7_75t_R by itself once RVT is loaded, and
# the endpoints that it leaves short get the same cell. From route-13's placement, the clock tree
# stage placed 2,012 of them (run cts-e6, tree without dummy loads) against 2,438 LVT buffers.
export PDV_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PDV_SLVT_SHARE = 0.32

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# global route. The buses cross the macro columns through the gaps between macros, so M4 to M7
# keep more of their tracks than the platform's 0.25, and M2 leaves more to pin access.
export PRE_GLOBAL_ROUTE_TCL = $(PDV_FLOW)/route_prepare.tcl
export PDV_LAYER_ADJUSTMENT = M2 0.4 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15
export POST_GLOBAL_ROUTE_TCL = $(PDV_FLOW)/route_checks.tcl
export PDV_GRT_WNS_LIMIT = -30

# Clock pin slew at slow, in ps, above which a leaf clock buffer is upsized after global routing.
# The global route estimate read 86 ps on a net that extraction put at 67 ps at slow and 61 ps at
# typical, against the 60 ps limit at typical.
export PDV_CLOCK_SLEW_LIMIT = 55
# Half perimeter of a leaf's registers, in um, above which the leaf is split rather than its
# buffer upsized (route_checks.tcl).
export PDV_CLOCK_SPLIT_UM = 60
# Distance in um from the centre of its registers beyond which such a leaf buffer is moved there.
export PDV_CLOCK_CENTRE_UM = 10
# Lead of the free registers over the gated ones at global route, in ps, for the latency that
# extraction takes from the gated branches beyond the free ones (route_checks.tcl).
export PDV_FREE_GRT_LEAD = 20
# Sizes that a BUFx12 leaf clock buffer may take at global route, largest first, and the clock
# pin slew at slow on the global route estimate, in ps, within which the smallest is chosen. On
# route-15's databases, 40.5 ps was the largest limit with no leaf over 44 ps once extracted
# (make leaf-correlation; the Specification, Clocking).
export PDV_LEAF_SIZES = BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PDV_LEAF_GRT_SLEW = 40.5

# detailed route and fill, ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export POST_FILLCELL_TCL = $(PDV_FLOW)/fill_checks.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PDV_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(PDV_FLOW)/final_reports.tcl

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
