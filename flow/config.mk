export DESIGN_NAME     = csi_capture
export DESIGN_NICKNAME = csi_capture
export PLATFORM        = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# sources and constraints
# The SRAMs' behavioural models under rtl/models are for simulation: synthesis takes the macros' Liberty views.
export BANK_MASTER     = fakeram_256x128
export BUFFER_MASTER   = fakeregfile_64x64
export MACRO_MASTERS   = $(BANK_MASTER) $(BUFFER_MASTER)
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
# The flow reads the functional constraints with the test controls free (flow/csi_capture.flow.sdc).
export SDC_FILE        = $(PROJECT_ROOT)/flow/csi_capture.flow.sdc
SDC_SOURCES            = $(SDC_FILE) $(addprefix $(PROJECT_ROOT)/constraints/,csi_capture.func.sdc csi_capture.crossings.tcl)

# libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export MACRO_LEFS      = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS      = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach m,$(MACRO_MASTERS),$(WORK_HOME)/lib/$(m)_fast.lib)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, so the scan swap could not replace it.
# The platform list is repeated here and passed on make's command line, where the platform cannot overwrite it.
export FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# synthesis
export SYNTH_SCRIPT     = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
# the tile queue's compare tree unrolls past slang's default limit of 4000
export SYNTH_SLANG_ARGS = --unroll-limit=100000
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_AREA         = 0
export SYNTH_PERIOD_PS  = 888.9
export CLOCK_GATE_CELL  = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 16
# The read queues of the bank pairs load an entry of 9 registers at a time and hold still between reads, and
# the port unpackers' words load a byte at a time (data toggles 0.027 a clock edge in the workload), so both are
# gated from 8 registers (runs/power-recovery.rst). Other small groups would take the starting utilization below
# 53.5%.
export CLOCK_GATE_SMALL_MIN_FLOPS = 8
export CLOCK_GATE_SMALL_GROUPS = u_crossbar.gen_pair*.u_pair.queue gen_port*.u_unpacker.word

# outline: an L with the notch for the PHY at the lower left
# The core stands back from the die edge so that the outer rails keep their vias.
# The outline gives the frozen netlist's cell and macro area (scripts/core_utilization.py, taps counted) the
# specification's 54.0% starting utilization of the L core (doc/specification.rst, RTL freeze and outline).
# The notch is the lower-left quarter of the bounding box. The height is a multiple of 1.08 um, so that each
# half of the notch's right edge is whole rows, and the width of 0.216 um, so that each half of its top edge
# is whole sites; a height step moves the figure by about 0.12 point, a width step by about 0.046.
export OUTLINE_WIDTH   = 255.96
export OUTLINE_HEIGHT  = 239.76
export NOTCH_WIDTH     = 127.98
export NOTCH_HEIGHT    = 119.88
export CORE_MARGIN     = 1.08
OUTLINE_POLYGON        = $(NOTCH_WIDTH) 0 $(OUTLINE_WIDTH) 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT) \
                         0 $(OUTLINE_HEIGHT) 0 $(NOTCH_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT)
inset                  = $(shell echo "$(1) $(CORE_MARGIN)" | awk '{print $$1 + $$2}')
outset                 = $(shell echo "$(1) $(CORE_MARGIN)" | awk '{print $$1 - $$2}')
CORE_POLYGON           = $(call inset,$(NOTCH_WIDTH)) $(CORE_MARGIN) \
                         $(call outset,$(OUTLINE_WIDTH)) $(CORE_MARGIN) \
                         $(call outset,$(OUTLINE_WIDTH)) $(call outset,$(OUTLINE_HEIGHT)) \
                         $(CORE_MARGIN) $(call outset,$(OUTLINE_HEIGHT)) \
                         $(CORE_MARGIN) $(call inset,$(NOTCH_HEIGHT)) \
                         $(call inset,$(NOTCH_WIDTH)) $(call inset,$(NOTCH_HEIGHT))
export DIE_AREA        = $(OUTLINE_POLYGON)
export CORE_AREA       = $(CORE_POLYGON)

# macro plan
export LANE_BAND       = 14
export PAIR_CHANNEL    = 12
export PAIR_BACK_GAP   = 2
export BANK_CORNER_GAP = 2
export BUFFER_GAP      = 6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# pins and capture flops
# a lane slot is 27 sites (1.458 um) on the notch's top edge and 5 rows (1.35 um) on its right edge
export LANE_SLOT_SITES = 27
export LANE_SLOT_ROWS  = 5
export PIN_LENGTH      = 0.24
export TOP_PIN_LAYER   = M5
export RIGHT_PIN_LAYER = M4
export NOTCH_TOP_PIN_LAYER = M5
export NOTCH_RIGHT_PIN_LAYER = M4
export BYTE_CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L
export LANE_BUFFER_CELL = BUFx2_ASAP7_75t_L

# floorplan
export FOOTPRINT_TCL    = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/capture_place.tcl
export PDN_TCL          = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL     = $(FLOW_SCRIPTS)/protect.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY    = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS_CORE = 11
export SCAN_BIN         = 10
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export SCAN_OUT_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_IN_BUFFER = BUFx4f_ASAP7_75t_L
export SPARE_CELLS      = NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                          INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL   = TIELOx1_ASAP7_75t_L

# clock trees
# The SRAM clock pins and the lane capture flops are held off while the trees are built and connected again
# after, and timing is repaired once the constraints are read again with the trees built.
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS         = -sink_clustering_enable -no_insertion_delay -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx16f_ASAP7_75t_L \
                          -distance_between_buffers 100
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_FAR_SINK   = 45
export CLOCK_FAR_SINK_BUFFER = BUFx4f_ASAP7_75t_L

# clk_core tree, built by script (core_clock_tree.tcl): root, junction, squares, quadrants, taps and leaves
# A leaf drives up to 32 registers within 35 um (half perimeter), a tap up to 8 leaves and 40 fF, a quadrant
# buffer up to 8 taps and 40 fF, and a square buffer up to 12 quadrant buffers. A crowded quadrant or square
# gets parallel buffers at its point. Cells are chosen by the estimated load in fF, the first whose limit covers
# it. The tap and quadrant lists leave out BUFx8, BUFx12 and BUFx24, which are slow for their size at those
# loads. The tree is SLVT throughout: with six stages of LVT the slow corner's insertion came to about 400 ps
# against the limit of 350.
export CORE_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_SQUARE_FANOUT = 12
export CLOCK_QUADRANT_FANOUT = 8
export CLOCK_QUADRANT_LOAD = 40
export CLOCK_QUADRANT_BUFFERS = 20 BUFx6f_ASAP7_75t_SL 45 BUFx12f_ASAP7_75t_SL 1000 BUFx16f_ASAP7_75t_SL
# A tap drives up to 12 leaves and 60 fF. Release 1.3's 8 leaves and 40 fF took 200 taps and 4.6 mW; with 12,
# 137 taps carry the same leaves for about 0.5 mW less, and the flow's estimate of clk_core skew after the tree
# rose from 75.0 to 88.6 ps at SS (runs/power-recovery.rst).
export CLOCK_TAP_FANOUT = 12
export CLOCK_TAP_LOAD   = 60
export CLOCK_TAP_BUFFERS = 12 BUFx4f_ASAP7_75t_SL 20 BUFx6f_ASAP7_75t_SL 45 BUFx12f_ASAP7_75t_SL 1000 BUFx16f_ASAP7_75t_SL
export CLOCK_LEAF_FANOUT = 32
# With 50 um, one leaf gate drove 17 registers over 30 by 11 um from one end, and the far ones saw up to 67.9 ps
# of clock slew at TT against sign-off's 60 (runs/second-closure.rst).
export CLOCK_LEAF_SPAN  = 35
export CLOCK_LEAF_BUFFERS = 5 BUFx4_ASAP7_75t_SL 12 BUFx8_ASAP7_75t_SL 25 BUFx12_ASAP7_75t_SL 45 BUFx16f_ASAP7_75t_SL \
                          1000 BUFx24_ASAP7_75t_SL
# ICGx8DC, which release 1.3 gave to gates of more than 15 registers, has almost three times the clock pin
# capacitance of ICGx5 and twice its internal power, so those 433 clones drew more than half of the gates' and
# their taps' clock power (runs/power-recovery.rst). ICGx5 keeps their registers' clock slew under 46 ps at TT.
export CLOCK_LEAF_GATES = 6 ICGx3_ASAP7_75t_SL 15 ICGx4_ASAP7_75t_SL 1000 ICGx5_ASAP7_75t_SL
# A gate's registers are split further where their estimated leaf load passes this many fF. Release 1.5's first
# build gave the output register's gate 32 registers over 10.9 by 24.0 um at the right edge (32.8 fF, the largest
# of any leaf), and 22 of them read up to 68.98 ps of clock slew at TT in sign-off against its 60; the crossbar's
# read return register, the latest sinks after the tree, hung from gates of 27.7 to 29.9 fF. With 24 fF, 14 of
# about 1,630 gates split on that build's clock-tree database.
export CLOCK_LEAF_GATE_LOAD = 24
export CLOCK_SRAM_GATE  = ICGx8DC_ASAP7_75t_SL
# tree buffers stay this far (um) outside the macros, beyond their 2 um row keep-out
export CLOCK_MACRO_KEEPOUT = 2.5
# balance by sizing: quadrant buffers one step either way and taps one step down a round, along this list
# The list is ordered by delay at the tree's loads of 10 to 60 fF, where BUFx4, BUFx8 and BUFx12 are slower than
# BUFx4f, BUFx6f and BUFx12f and BUFx24 is no faster than BUFx16f.
export CLOCK_BUFFER_LADDER = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                          BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_LADDER = ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 8
export CLOCK_BALANCE_ROUNDS = 5
export CLOCK_TRUNK_WIDTH = M5 0.12 M6 0.16 M7 0.16
export CLOCK_TRUNK_SPACING = M5 0.048 M6 0.064 M7 0.064
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/clock_finish.tcl
# test_mode's tree to the clock gates and their clones, built after the clock trees in groups of this many loads
# (flow/scripts/clock_finish.tcl), as scan_en's is at placement
export TEST_MODE_BUFFER = BUFx4f_ASAP7_75t_L
export TEST_MODE_FANOUT = 24
export FUNCTIONAL_SDC  := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Paths from input ports to their first register are repaired for hold to this much more than the rest, at
# the clock-tree and global-route stages, so that sign-off finds at least 10 ps on them at every corner
# (doc/timing.rst, hold at the ports; flow/scripts/port_hold_margin.tcl).
export PORT_HOLD_MARGIN = 10
# The repairs aim this much further on those paths, for what the route takes from the estimate: in release 1.5's
# build, global route's repair left every port path at least 20 ps of hold in its estimate (worst +10.0 ps at FF
# with the port delays read 10 ps earlier), and sign-off read 9.2 ps at FF from ts_value[33] on the routed
# database (runs/port-hold.rst).
export PORT_HOLD_ROUTE_GUARD = 10
# The scan inputs' first flops were the worst port hold paths of every build (scan_in[7] at 2.0 and 8.0 ps,
# scan_in[4] at 7.2 ps at FF), since the stitch leaves them a buffer at the pin and a short wire, so their
# repair aims this much further.
export SCAN_IN_HOLD_MARGIN = 15
# scan chains in clock order after the trees are built, in bands of this many ps of slow-corner arrival
export SCAN_REORDER_BAND = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
# Hold is repaired after global routing with a margin of 10 ps. The flow times only the slow and fast corners
# with its own estimate, while sign-off adds the typical corner and its own extraction; the ECO on the routed
# database takes what is left.
export ROUTE_HOLD_SLACK_MARGIN = 10
# Scan shift hops between clk_core's square branches take this much more hold margin in those repairs
# (flow/scripts/branch_hold_margin.tcl).
export BRANCH_HOLD_MARGIN = 20
# Design repair after global routing aims 25% under the slew limit. With no margin, a BUFx16f from test_mode to
# 61 clock gates' SE pins over 31 x 69 um gave them 0.39 ns of slew in sign-off's extraction, against its limit
# of 0.32 ns (runs/first-closure.rst).
export ROUTE_SLEW_MARGIN = 25
# The technology and cell LEFs of ASAP7 have no ANTENNA statements and the platform has no diode cell,
# so check_antennas has no rule to apply and antenna repair is left out.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Iterations are capped so that a run ends in a known time: at 116,000 instances the first two took
# 40 and 63 minutes on 14 threads (runs/first-route.rst), and the remaining markers are left for the
# ECO stage and the report.
export DETAILED_ROUTE_END_ITERATION = 8
# The router keeps its V1 cuts 23 nm, corner to corner, from the cells' own V1 cuts (the kit's V1.S.2), which
# the technology LEF does not say, by V1 obstructions around those cuts (flow/scripts/route_cut_spacing.tcl);
# the pairs left are counted on the whole die after routing (reports/route_cut_spacing.txt).
export ROUTE_CUT_CORNER_SPACING = 0.023
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_cut_spacing.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_cut_report.tcl

# final report
# The notch's obstructions are the database's own and stay, and the SPEF is read for each corner.
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# reports and threads
# The stock stage reports take minutes at this size; the flow's own placement report replaces them.
export SKIP_REPORT_METRICS = 1
export NUM_CORES        = 8
# routing runs alone on the machine and takes most of the build
export ROUTE_CORES      = 14
