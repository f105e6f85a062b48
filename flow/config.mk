export FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MVPP_ROOT  := $(abspath $(FLOW_DIR)/..)

export PLATFORM         = asap7
export DESIGN_NAME      = mvpp
export DESIGN_NICKNAME  = mvpp

# sources and constraints
export VERILOG_FILES       ?= $(MVPP_ROOT)/rtl/mvpp_pkg.sv \
                              $(filter-out %/mvpp_pkg.sv,$(sort $(wildcard $(MVPP_ROOT)/rtl/*.sv)))
export SDC_FILE            ?= $(FLOW_DIR)/flow.sdc
export MEDIAN_CANDIDATES   ?= 5
export VERILOG_TOP_PARAMS   = MEDIAN_CANDIDATES $(MEDIAN_CANDIDATES)
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries and corners
# Synthesis maps at the slow corner. The flow then times and repairs both
# corners, each with the typical-only macro views. SLVT is loaded for the
# clock tree alone (CLOCK_PLAN_VT): synthesis once made 28% of the cells SLVT
# against a limit of 25%, and repair would only add to that, so every SLVT
# cell is in DONT_USE_CELLS (flow.mk) and only the planned tree places them.
export ASAP7_USE_VT    ?= LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# reports
# The stock metrics took up to three minutes a step, and nothing reads them.
export SKIP_REPORT_METRICS ?= 1

# synthesis
# Only the modules that synth_keep.tcl marks keep their boundary. The size
# threshold is set out of reach, so no other module is kept for its size.
export SYNTH_HDL_FRONTEND       = slang
# Arrays stay registers rather than memories, so that flops keep the RTL's
# names. As memories, the line buffer's two 8-bit select words became one
# 16-bit register, and the RTL comparison paired registers of another shape.
export SYNTH_SLANG_ARGS         = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL   = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 100000000
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE           =

# floorplan
# Core of 224.532 x 222.480 um (4,158 sites by 824 rows): the outline that 53%
# gives at RTL freeze (specification, section RTL freeze), whose die area is a
# goal of the specification's limits. The core origin of 2.16 um is a multiple
# of both the row height and the M4 pitch.
export DIE_AREA         ?= 0 0 228.852 226.8
export CORE_AREA        ?= 2.16 2.16 226.692 224.64
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
# the floorplan's own setup repair runs before any dont-use cell is marked
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/grid_post.tcl

# placement
# Routability mode is left off: its six rounds took a fifth of the global
# placement's time while under 0.4% of the routing tiles overflowed. A target
# density of 0.70 keeps each unit's cones closer together. With the setup
# repair of place.tcl the same netlist placed at -2.7 ps, against -20.2 ps at
# 0.62, and every zone stayed within 53%.
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL           = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/region_supply.tcl
export PLACE_DENSITY        ?= 0.70
# One site of padding either side of every cell, in global and detailed
# placement. Run 12 placed cells at 80 to 100%
# local density in the central band, and its first detailed-routing iteration
# left 26,101 violations, 61% of them on M2 (end-of-line keep-outs, shorts and
# rechecks between neighbouring cells' pin accesses).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
# legalizations after the tree (region_legalize.tcl)
export LEGALIZE_PAD_IN_SITES ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 0
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# timing repair
export HOLD_SLACK_MARGIN    ?= 5
export SETUP_SLACK_MARGIN   ?= 0
export TNS_END_PERCENT      ?= 100
# Run 13 left 56 data pins up to 0.3392 ns at SS against the 0.32 ns limit
# once routed, so repair_design aims 10% below the limit.
export SLEW_MARGIN          ?= 10
# margins of the repair after global routing (route_setup.tcl)
export GRT_SETUP_SLACK_MARGIN ?= 25
export GRT_HOLD_SLACK_MARGIN  ?= 10

# clock tree
# The tree is built with one buffer size, and timing is repaired in the
# post-tree hook once the constraints are read against the built tree.
export PRE_CTS_TCL             = $(FLOW_DIR)/cts.tcl
# The tree is built from the plan in clock_plan.tcl (specification, section
# Clock tree); CLOCK_TREE_PLAN = 0 gives the tree builder's tree of runs 11
# to 21. Each SRAM's own clock buffer is fed CLOCK_MACRO_LEVELS levels above
# the leaves (3 for the builder's tree).
export CLOCK_TREE_PLAN        ?= 1
export CLOCK_MACRO_LEVELS     ?= 2
# An SRAM behind the region's gate gets a clone of the gate (ICGx5), fed one
# level higher: on run 30's routed database two such SRAMs arrived 8.2 and
# 9.0 ps after the registers' mean at FF. Moving four of them up in the
# routed balance instead (CLOCK_PLAN_MACRO_LEAD_PS, probe e1) made their
# quadrant 18 ps later, after the leaves' pads had been set, and the spread
# 50.2 ps; moved at the tree step, the balance sees their load.
export CLOCK_MACRO_GATED_LEVELS ?= 3
# Clock gates are cloned at the leaves (clock_plan.tcl, plan_gate_clones):
# each leaf cluster of a gate's registers gets its own clone, fed by its
# tile's tap, so that a gated register stands as deep as an ungated one. On
# run 24's placement the tree step's latest leaf before the balance came down
# from 444.1 to 397.4 ps (placement estimate, probe p13) with each tap driving
# at most CLOCK_PLAN_TAP_LOADS leaves and clones, since a clone's clock pin
# is five times a leaf buffer's (464.0 ps with one tap a tile, probe p12).
# Taking the tree's cells at SLVT (CLOCK_PLAN_VT = SL) took a further 40 to
# 50 ps off every leaf (probes p14 and p15). CLOCK_PLAN_NODE_LOADS = 1,2, copies
# of the nodes above the taps, made the latest leaf 18 ps later (probe p14),
# so it is left empty.
export CLOCK_PLAN_VT          ?= SL
export CLOCK_PLAN_GATE_LEAVES ?= 1
export CLOCK_PLAN_TAP_LOADS   ?= 6
export CLOCK_PLAN_NODE_LOADS  ?=
# Clock power (probes p16 to p23 on one placement, slow corner, placement
# estimate, the tool's default activity): the tree of run 29 (p16) drew
# 19.6 mW, of it 10.9 mW in its 560 buffers (225 BUFx24, 186 of them taps
# and their copies), 4.2 mW in 574 ICGx8DC clones and 4.5 mW in 895 pads.
# A clone drives one leaf cluster, so ICGx5 serves (clock pin 2.20 fF
# against 5.94 fF in the slow SLVT Liberty); a tap drives at most six clones
# and leaf buffers in its tile, so BUFx12 serves; and the balance pads each
# leaf only to within CLOCK_PLAN_BALANCE_WINDOW_PS of the latest, since the
# budget is a spread. Together (p20): 13.2 mW, 511 pads, the latest leaf at
# 343.0 ps against 364.7 ps after the balance, spread 31.6 ps against
# 44.3 ps.
export CLOCK_PLAN_CLONE_CELL  ?= ICGx5
export CLOCK_PLAN_TAP_CELL    ?= BUFx12
export CLOCK_PLAN_BALANCE_WINDOW_PS ?= 12
# With the window the registers' mean comes earlier while the SRAMs' clock
# cells, above the leaves, do not: run 30's clock script read two coarse-row
# SRAMs behind the mean at FF (8.2 and 9.0 ps) though ahead of it at SS (9.2
# and 8.4 ps). The routed balance moves an SRAM clock cell that stands less
# than CLOCK_PLAN_MACRO_LEAD_PS ahead of the mean at SS one stage up.
export CLOCK_PLAN_MACRO_LEAD_PS ?= 25
# 1 balances the planned tree's branches and leaves again on a global route at
# the end of the tree step (clock_grt_balance.tcl). Run 26 took 30 pads off
# above the leaves without their delay coming back, set the leaves' target
# only 4 ps earlier (416.6 ps late at global routing) and stopped in the
# global-route step's legalization, so it stays off.
export CLOCK_GRT_BALANCE      ?= 0
export POST_CTS_TCL            = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
# leaf nets split after the tree (clock_split.tcl in cts_repair.tcl)
export CLOCK_LEAF_HPWL_UM     ?= 60

# routing
# Detailed routing takes ROUTE_THREADS threads (flow.mk runs the route and
# finish stages on ROUTE_CPUS), and repeats exactly only at that count.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_setup.tcl
# Clock nets that drive no register (the trunk, the H-tree, the gates'
# drivers and nets, the taps and the pads) are routed from this layer up
# (route_setup.tcl): M6 and M7 have about 60% of M4's and M5's resistance,
# and run 22 had 86% of the planned tree's long nets on M4 and M5. The leaves
# keep M2 to M7. The platform's own setting (M4) stays for the stages before
# global routing.
export CLOCK_MIN_ROUTING_LAYER ?= M6
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/route_threads.tcl
export ROUTE_THREADS          ?= 14

# final database
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final.tcl

# routed-database ECO
# Timing, slew and capacitance are repaired on the routed database ahead of
# filler placement, which keeps 5_2_route.odb as the restart point.
# SKIP_ROUTE_ECO = 1 leaves the database as routed and only reports its
# extracted figures.
export PRE_FILLCELL_TCL        = $(FLOW_DIR)/eco.tcl
export ECO_ROUTE_ITERATIONS   ?= 12
# A leaf buffer far from its registers moves to them in the first round, whose
# repairs still see its old wires, so a second round repairs on the new ones.
export ECO_ROUNDS             ?= 2
export ECO_HOLD_MARGIN_PS     ?= 5
# endpoints that repair_timing -hold leaves under the margin get delay buffers
# (eco.tcl, eco_hold_topup) while their setup slack stays above the guard
export ECO_HOLD_CELL          ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_SETUP_GUARD_PS ?= 30
export ECO_HOLD_PASSES        ?= 4
# routes again after DRT-1231 (a pin without access point), each on a new pin
export ECO_ROUTE_RETRIES      ?= 4
export CLOCK_LEAF_SLEW_PS     ?= 55
export CLOCK_LEAF_SPAN_UM     ?= 30
export CLOCK_LEAF_RECENTRE    ?= 1
# The planned tree is balanced again on the routed extraction in the first
# round (clock_plan.tcl, plan_rebalance): 1 changes the leaves' pads only,
# 2 pads the nodes above the leaves again first (run 25, whose ECO route
# failed after the hold repair that the new tree needed; kept at 1). Since
# run 26 that pass only takes pads off unless CLOCK_BRANCH_PADS_ADD = 1.
export CLOCK_ECO_BALANCE      ?= 1
export SKIP_ROUTE_ECO         ?= 0
