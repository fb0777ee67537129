# Caracas-SSI on ORFS, included by the flow's Makefile

SSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ssi
export PLATFORM = asap7

# The stock metric reports take minutes a stage at this size, so stages report
# through scripts/report_place.tcl and the signoff command instead.
export SKIP_REPORT_METRICS = 1

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(SSI_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SSI_ROOT)/constraints/func.sdc

# The flow clears SDC_FILE after synthesis, so the hooks read it under this name.
export SSI_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The bank map table comes out as a 5,120-bit ROM, which maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export SSI_UTILIZATION = 46
export SSI_ASPECT = 2.5
export SSI_CORE_MARGIN = 2.16
export SSI_CHANNEL = 8

# Outline frozen at RTL freeze, from run place-3 at 46% utilization (die 50,056 um2)
export DIE_AREA = 0 0 350.460 142.830
export CORE_AREA = 2.160 2.160 348.300 140.670
export PRE_FLOORPLAN_TCL = $(SSI_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(SSI_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(SSI_ROOT)/flow/macros.tcl
# Pairs packed four a side of the control column (0), or spread evenly along
# the north edge (1)
export SSI_PAIR_SPREAD ?= 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SSI_ROOT)/flow/pdn.tcl

# Scan
export SSI_SCAN_CHAINS = 24
export SSI_CHAIN_MAX = 600
export POST_FLOORPLAN_TCL = $(SSI_ROOT)/flow/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(SSI_ROOT)/flow/scan_stitch.tcl

# scan_en tree (flow/scan_enable_tree.tcl): each leaf buffer drives at most
# 24 scan enables and each trunk buffer at most 12 buffers
export SSI_SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_R
export SSI_SCAN_ENABLE_FANOUT = 24
export SSI_SCAN_ENABLE_TRUNK = BUFx16f_ASAP7_75t_R
export SSI_SCAN_ENABLE_TRUNK_FANOUT = 12

export SSI_GATE_SINKS = 32
export SSI_GATE_SPAN = 60
# Buffer for the ports still unbuffered after the tree (flow/port_buffers.tcl)
export SSI_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Placement
# A target density near the cells' share of the free core spreads them evenly.
# At the stock 0.60 the placer packed them into the crossbar band, and the
# detailed router of run route-1 ended its first pass with most of its
# violations on M2 and M3 around the cell pins. After the crossbar was factored
# by lane phase the padded cells take 40.6% of the free core (the placer's
# measure), and at 0.56 (set for 42% before) they still packed into the middle
# at about 0.6 with the core's east and west ends nearly empty (run route-6),
# whose detailed route held 17,343 violations after its third pass, mostly M2
# end-of-line keep-outs and M3 spacing. One site of padding on each side keeps
# neighbouring pins apart for the same reason.
export PLACE_DENSITY ?= 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Placement regions for the last levels of each bank column's select logic
# with the bank's write and read address registers, and for each line word's
# last stage. With SSI_REGIONS = 0 the block places as in runs up to route-5.
# On the RTL of route-5 the regions raised the global placement's wirelength by
# 42% (run place-5), but that RTL still broadcast one-hot bank hits. On the
# revised RTL, three levels under the packed pairs raised the wirelength to
# 2.89 m and failed the detailed placement's padding check (run place-7), and
# the whole cone under spread pairs made global placement diverge (GPL-0307,
# run place-8), so regions stay off until a form of them places.
# Regions take this many levels of select logic, are sized at this density of
# padded cell area (the placer adds about 28% for pin density, so 0.4 is about
# 0.51 in its own measure, under its target of 0.56), leave a gap (um) under
# each channel for the clock and repair buffers, start this far (um) below the
# register files, and the line words this far (um) above the core's south edge.
export SSI_REGIONS ?= 0
# Which regions: bank columns (columns), read return halves under each half's
# register files (halves), line words in the lane band (words)
export SSI_REGION_PARTS ?= columns words
# With the crossbar decoded in each bank column, the last four levels of bank
# 0's select logic are 2,926 cells (497.8 um2 padded), more than the 11.1 x
# 108.3 um under its register file holds at this density, so three levels go in.
export SSI_REGION_LEVELS = 3
export SSI_REGION_DENSITY = 0.4
export SSI_REGION_GAP = 2
export SSI_REGION_MOUTH = 2
export SSI_REGION_LANE_OFFSET = 5
ifeq ($(SSI_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(SSI_ROOT)/flow/regions.tcl
endif
# Or, in place of regions, the bank registers held this far (um) below their
# register file and the line word registers this far (um) above the core's
# south edge during global placement. Off by default, since with the pairs
# spread it failed detailed placement in the lane band (run place-9).
export SSI_ANCHORS ?= 0
export SSI_ANCHOR_MOUTH = 6
export SSI_ANCHOR_LANE = 6
ifeq ($(SSI_ANCHORS),1)
export PRE_GLOBAL_PLACE_TCL = $(SSI_ROOT)/flow/anchors.tcl
endif
export POST_DETAIL_PLACE_TCL = $(SSI_ROOT)/flow/supplies.tcl

# Clock tree
export PRE_CTS_TCL = $(SSI_ROOT)/flow/cts_pre.tcl
# The tree builder treats each clock gate as a sink with insertion delay, puts
# the gates on a tree of their own and delays the free register tree to match.
# With gates of at most SSI_GATE_SINKS registers this balances the gated
# groups' means against the free registers, but single gate copies still land
# up to 80 ps early, which cts_balance.tcl trims after the tree. Without
# insertion delay every gate copy came 85 to 134 ps late (route-6 placement),
# and moving the copies that far up the tree loaded the upper tree nets to
# 1.5 ns of slew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SSI_ROOT)/flow/post_cts.tcl
# Gate balance after the tree: every gate copy whose registers sit more than
# half a delay buffer (the step, ps at SS) from the free registers' mean gets
# delay buffers of this cell in front of it or moves up the tree, in up to this
# many passes. A gate in the RTL whose registers' mean stays outside the
# window (ps, SS) is reported, as is a gate input's clock slew (ps, SS) over
# the limit, and the step stops when a gate stays outside the clocks window of
# the port budgets (the port window). On route-7's placement a group held late
# for its enable setup ended at +31.7 ps, and a gate input at 64.4 ps of slew.
# With gate copies of at most SSI_GATE_SPAN um (route-9's placement) the tree
# alone put every port register within 33.3 ps of the mean arrival and every
# gated group's mean within 17 ps of the free registers', while the trim moved
# gates up to 16 levels up the tree and left a gate input at 82.3 ps of slew,
# so the step now only measures and checks (no trim passes).
export SSI_CTS_BALANCE ?= 1
export SSI_CTS_BALANCE_WINDOW = 30
export SSI_CTS_BALANCE_PASSES = 0
export SSI_CTS_BALANCE_SLEW = 60
export SSI_CTS_BALANCE_PORT_WINDOW = 46.9
export SSI_CTS_BALANCE_CELL = BUFx2_ASAP7_75t_R
export SSI_CTS_BALANCE_STEP = 25
# A register clock pin this far (um) from its leaf buffer moves to the nearest
# leaf of its tree (flow/clock_reach.tcl)
export SSI_CLOCK_SINK_REACH = 40
# Register file clock buffers hang only from tree nets driven within this
# distance (um) of the channel mouth, aim to clock each register file this
# much (ps) ahead of its address registers, and keep its clock slew (ps, SS)
# within the limit
# Run route-11's tree (route-10's placement) left 14 of 16 register files 2.5
# to 72.9 ps after the earlier of their address registers (placement
# parasitics) with three levels in 40 um: the nets within reach arrive too
# late. Signoff found the register file clock 86 ps after the line word
# register at the worst read return path of route-10 and hold at the register
# file inputs depends on the same lead, so the buffer may now hang up to six
# levels up within 100 um.
export SSI_SRAM_CLOCK_REACH = 100
export SSI_SRAM_CLOCK_LEVELS = 6
export SSI_SRAM_CLOCK_LEAD = 25
export SSI_SRAM_CLOCK_SLEW = 60
# Repair after the tree: 0 (none), hold, or 1 (setup and hold). Hold repair may
# add buffers up to this share of the cells and run this many iterations, and
# endpoints it leaves get delay cells in up to this many passes. On route-5's
# tree, 5,000 iterations took the hold TNS from -136.7 ns to -1.4 ns in about
# 37 minutes at 4 threads (run place-5).
export SSI_CTS_REPAIR ?= hold
# Setup repair iterations after the tree, before hold repair (0: none)
export SSI_CTS_SETUP_ITERATIONS ?= 3000
export SSI_HOLD_BUFFER_PERCENT = 10
export SSI_HOLD_ITERATIONS = 5000
export SSI_HOLD_MEND_PASSES = 4

# Hold margin (ps) of scan_en in mode shift, made at the tree's root after the
# clock tree (flow/scan_enable_hold.tcl), and the most delay cells it may add.
# The margin covers the clock's move from placement to routed parasitics.
export SSI_SCAN_ENABLE_MARGIN = 25
export SSI_SCAN_ENABLE_CELLS = 12
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(SSI_ROOT)/flow/route_pre.tcl
# With the crossbar factored by lane phase the global route of run place-10
# uses 41% of the capacity. Its congestion reports listed 861 overflowing
# gcells after five extra iterations and 62 after twenty, and it ended with 6
# overflowing edges after thirty (run route-6), each iteration taking one to
# four minutes, so the stage allows thirty. Congestion
# is still allowed, so that the overflow left is reported rather than stopping
# the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The kit has no antenna diode cell (GRT-0246), so antenna repair can insert
# nothing, and with congestion allowed it dropped the global routes (EST-0005
# in run route-2). Antennas are still checked after the detailed route.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The detailed route runs to its end. On the congested layouts before the
# crossbar was factored it was stopped after the first pass (runs route-2 and
# route-5, about 75 minutes at 14 threads); set DETAILED_ROUTE_END_ITERATION
# to stop it early again.
export DETAILED_ROUTE_END_ITERATION ?=

# Timing is repaired after the tree, at global route and by ECO on the routed
# database. Up to route-10 the global route stage did no repair, since it took
# longer than the rest of the stage at this size; route-10 then left 267 setup
# endpoints at SS and 710 slew pins to signoff on the long read return nets,
# which only buffering and sizing on routed wire lengths reach. The repair's
# iterations and setup margin are set in flow/route_pre.tcl.
export SKIP_INCREMENTAL_REPAIR = 0
export SSI_GRT_REPAIR_ITERATIONS ?= 2000
export SSI_GRT_SETUP_MARGIN ?= 60
# repair_design at global route aims this many percent under the slew limit.
# On route-21 the 566 pins over 0.32 ns at SS after the detailed route had
# read 1.0 to 1.5 times less with global route parasitics (all but 31 of them
# under the limit there), 1.25 times less for 366 of them; a 30% margin holds
# 556 of the 566 at the same ratio, and 2,575 pins read over 0.224 ns at the
# global route of route-21.
export SSI_GRT_SLEW_MARGIN ?= 30

# Timing ECO on the routed database (flow/eco.tcl): threshold-voltage swaps in
# up to this many passes over this many worst endpoints each, the SL share of
# the standard cells kept under this percentage (the target allows 35), and a
# hold swap only where the cell keeps this much setup slack (ps)
# On route-22 the sixth setup pass still swapped five cells (-8.5 to -7.6 ps,
# after the clock window step had cost 21 ps), so the passes go on to twelve.
export SSI_ECO_PASSES ?= 12
export SSI_ECO_PATHS ?= 3000
export SSI_ECO_SLVT_MAX ?= 30
export SSI_ECO_SETUP_KEEP ?= 40
# The hold passes aim this many ps above zero (flow/eco.tcl): sign-off read
# route-22's first final database 2.4 ps worse in hold at FF than the swap
# pass's timer
export SSI_ECO_HOLD_MARGIN ?= 5
# Clock window step of flow/eco.tcl: port registers later than this (ps) after
# the mean arrival of the port registers get faster clock cells above them,
# where every port register below a cell arrives at least the floor (ps) after
# that mean; the limit is 46.875 ps either side. A floor of 0 kept route-14's
# stage from the one swap left above u_sequencer.bank_row[55]
# (clkbuf_3_3_0_clk_regs, whose port registers reach down to -4.9 ps at the
# slow corner). At -25 ps, on route-12's route, the step took four more
# cells above it and stopped at +48.0 ps (FF) when the next one,
# clkbuf_1_0_0_clk_regs, had port registers at -26 ps below it, with six
# passes spent. At -30 ps the registers below a swapped cell stay more than
# 14 ps inside the window, since one step moves a clock buffer by a few ps.
export SSI_ECO_CLOCK ?= 1
export SSI_ECO_CLOCK_TARGET ?= 40
export SSI_ECO_CLOCK_FLOOR ?= -30
export SSI_ECO_CLOCK_PASSES ?= 10

# Repair ECO on the routed database after the swaps (flow/eco_repair.tcl, on
# unless SSI_ECO_REPAIR = 0, see the Makefile):
# repair_design only with SSI_ECO_REPAIR_DESIGN = 1 (it judges the nets it
# makes with wire load models, see the stage);
# repair_design, the driver step-up and the net split this many percent under
# the slew limit (ps, the libraries' default_max_transition at every corner)
# and repair_design under the capacitance limits, since the nets they change
# are routed only after their estimate; hold and setup repair
# bounded to this many iterations, setup aiming this many ps above zero (on
# route-11's database it ended at +3.0 ps with the new nets on wire load
# models); nets still over the slew limit split by this buffer; port
# registers further than the window (ps) from the mean clock arrival at the
# slow or the fast corner moved to a leaf within reach (um), or their leaf
# buffer lifted one level, the limit being 46.875 ps
export SSI_ECO_REPAIR_DESIGN ?= 0
export SSI_ECO_REPAIR_SLEW_LIMIT ?= 320
export SSI_ECO_REPAIR_SLEW_MARGIN ?= 10
export SSI_ECO_REPAIR_CAP_MARGIN ?= 10
export SSI_ECO_REPAIR_ITERATIONS ?= 300
export SSI_ECO_REPAIR_SETUP ?= 1
export SSI_ECO_REPAIR_SETUP_MARGIN ?= 15
export SSI_ECO_REPAIR_SPLIT_CELL ?= BUFx12f_ASAP7_75t_L
# Where a split buffer stands, as the part of the way from the driver to the
# far loads' centre (the Makefile sets the second round's)
export SSI_ECO_REPAIR_SPLIT_AT ?= 1
export SSI_ECO_CLOCK_WINDOW ?= 40
export SSI_ECO_CLOCK_REACH ?= 40
# Cells this close (um) to a repaired cell in its row route again with it
export SSI_ECO_ROUTE_NEAR ?= 0.5

# Final report
export PRE_FINAL_REPORT_TCL = $(SSI_ROOT)/flow/final_pre.tcl
