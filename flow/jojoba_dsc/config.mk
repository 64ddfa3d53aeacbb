# Top level
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = jojoba_dsc
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8
export FLOW_ROOT = $(ROOT)

# Margins of the repairs: the partition lost 0.41 ns of setup and 0.16 ns of hold from global route to the extracted
# routes (runs/cscan-r1.rst). Hold takes the partition's smaller margin, since the flow now times at sign-off's
# scaling and the ECO stage repairs the extracted wires.
export HOLD_MARGIN = 0.1
export SETUP_MARGIN = 0.3

# Repair at global route, hold too, in two rounds
# Without it the routed top missed setup by 7.3 ns on unbuffered long nets round the store (runs/top-r16.rst). An
# incremental route that stops over capacity (GRT-0232) gives way to a whole route (flow/common/groute.tcl).
export GROUTE_REPAIR = 1
export GROUTE_HOLD_REPAIR = 1
export GROUTE_REPAIR_ROUNDS = 2

# Antennas are repaired after detailed routing only: on the global routes the repair's reroute of 1,056 nets ran
# for over 40 minutes (runs/top-r16.rst)
# One round after detailed routing left 59 nets over the ratio (runs/top-r16.rst), and three left one, which
# sign-off read at a ratio of 286 against 200 (top-r22)
export GROUTE_ANTENNA_REPAIR = 0
export ROUTE_ANTENNA_ROUNDS = 4

# Antenna cells beside the loads that an input port's net reaches from over 500 um, before global routing
# In top-r28 the four antenna rounds after detailed routing each put a diode beside the first flop of a scan chain,
# 1.1 mm from its port buffer, and the router joined each diode on Metal3, which left the net's last Metal2 run at an
# area ratio of 499.99 against 200. On top-r29's tree the rule places 40 cells.
export PORT_ANTENNA_LENGTH = 500
include $(ROOT)/flow/common/config.mk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_PARTITIONS = cscan
export SDC_FILE = $(ROOT)/constraints/jojoba_dsc.sdc
export SYNTH_SCRIPT = $(ROOT)/flow/common/synth.tcl
export ABC_AREA = 1
export CLOCK_GATE = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 8
# Leave only sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 takes its place at the floorplan
export SYNTH_FLOP_DONT_USE = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll*

# Partition views
export CSCAN_VIEWS ?= $(ROOT)/build/cscan/views
export PARTITION_LEFS = $(CSCAN_VIEWS)/cscan.lef
export PARTITION_SLOW_LIBS = $(CSCAN_VIEWS)/cscan_slow_1p08V_125C.lib
export PARTITION_FAST_LIBS = $(CSCAN_VIEWS)/cscan_fast_1p32V_m40C.lib
export PARTITION_TYP_LIBS = $(CSCAN_VIEWS)/cscan_typ_1p20V_25C.lib

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PARTITION_LEFS)
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(CSCAN_VIEWS)/../final.gds
# Read both macros so that every wrapper elaborates
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 52
export CORE_MARGIN = 20
export MACRO_HALO = 6

# Power grid
export SUPPLY_NETS = VDD VDD_CS VSS

# Scan
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_CHAINS = ring_clk:0 clk:1-19
export SCAN_CHAIN_LENGTH = 500

# Placement, spreading the cells to their utilization with some margin, then repairing setup on the placed buses
# The lanes' region holds 60.8% of its area in cells once the constant loads have their ties (runs/top-r16.rst)
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1

# Clock tree: the store's and grid's macros 1 ns ahead of the flops, the partition's pin ahead by its insertion delay
export CTS_EARLY_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export CTS_MACRO_ADVANCE = 1.0
export PARTITION_MASTERS = cscan
export PARTITION_LATENCY = $(CSCAN_VIEWS)/clock_latency.txt

# Clock tree legalized round the macros by the tree builder, and no long-wire rule at global route
# With the builder's legalization off, the top's first global route took 50 extra iterations, the clock network's
# delay on the routed estimate rose from 3.4 ns to 6.2 ns, and the long-wire rule then put wire buffers in front of
# up to 1.6 pF of detoured bus wire round the store (top-r19).
export CTS_OBSTRUCTION_AWARE = 1
export GROUTE_WIRE_LENGTH_REPAIR = 0

# No last sizing pass at global route on the layer RC fitted to extraction
# On top-r24's tree the pass resized 71 cells and added 240 hold buffers for +0.177 ns on the fitted figures (x7 in
# runs/top-r24.rst), and top-r25 came out at -0.119 ns extracted. On x9's placement the incremental route after the
# pass took the write buffer's u_store.u_wbuf.head[2] round 5.8 mm of route guides, against 1.0 mm before the pass,
# so that it drove 0.995 pF and setup read -9.350 ns; x11 met the same detours (-8.312 ns), and routing the whole
# design again after the pass cured them but left setup at -0.899 ns on the fitted figures, against -1.080 ns before
# the pass, with a new 0.223 pF route on an a221oi_1 (runs/top-r26.rst). The pass therefore stays off.
export GROUTE_FITTED_SIZING = 0

# Slew and load repaired at global route on the platform's layer RC
# On the fitted figures (x12 in runs/top-r26.rst) the repairs put in 636 buffers on 527 nets in place of 427 on 321,
# and the extracted routes had 0 slew and 2 load misses against top-r27's 92 and 103, setup -0.926 ns against
# -0.861 ns and hold +0.044 ns; but three nets into u_vcoord.g_grid[0]'s data pins kept their antenna misses through
# the four antenna rounds, so the top stays on the platform's figures until those pins get their diodes.
export GROUTE_DESIGN_LAYER_RC = platform

# No pin swaps in the setup repairs
# The top holds its partition output nets from repair, and a pin swap on a clamp of such a net stopped on ODB-0373 with
# the clamp's enable taken off its net, which left two scan_out clamps undriven in top-r25 (runs/top-r25.rst). Holding
# the clamps themselves stopped the placement's repair, which could not buffer their enable nets (RSZ-3006).
export REPAIR_PIN_SWAP = 0

# A last setup repair at global route by sizing alone, behind the last slew and load repair
# In top-r28 that repair took setup from +0.171 ns to -0.566 ns with 29 buffers on the store's bank address nets. On
# top-r28's tree with the whole design routed again after each round, the pass read +0.122 ns before and +0.093 ns
# after its route (x16 in runs/top-r29.rst).
export GROUTE_TIMING_LAST = 1

# The whole design routed again after each incremental route of the repairs
# On top-r28's tree the incremental routes alone swung setup between -15.6 ns and -2.4 ns from round to round, on
# detours of the nets that each round changed, and ended at -0.648 ns and hold -0.902 ns (x15); with the whole design
# routed again after each, the rounds read between -0.081 ns and +0.122 ns and ended at +0.093 ns and hold -0.255 ns,
# with an overflow of 31 (x16 in runs/top-r29.rst).
export GROUTE_FULL_REROUTE = 1

# No long-wire rule at placement either
# With it, placement put 6,132 buffers on 1,516 nets, and from top-r19 to top-r21 the first global route read hold
# misses of 6.9 to 8.9 ns, where the store's read-data registers were clocked 7 ns after the mean at the fast corner
# on routes round the banks. top-r18, without the rule, read -2.1 ns (top-r22 is the test).
export PLACE_WIRE_LENGTH_REPAIR = 0

# No long-wire rule on the routed database either
# With it, the first ECO round of top-r22 found 1,180 long wires and put 1,439 buffers on 1,293 nets, so that the
# detailed route rerouted the whole top (40,865 violations after its first iteration) and had not ended after 45
# minutes.
export ECO_WIRE_LENGTH_REPAIR = 0

# Six router iterations on the routed database, then the neighbours of the markers left
# After its six multithreaded iterations the ECO route of top-r22 ran its guide-tile iterations on one thread, 14
# minutes each, while the violations fell from 86 to 78. The router counts its iterations from 0.
export ECO_ROUTE_ITERATIONS = 5

# Up to two rounds of repair on the routed database, by sizing alone, each with its antenna rounds
# With buffers the ECO route of top-r22 did not converge round the store's read bus (300 violations after the
# neighbours of its markers were routed again). On top-r28's routed database a sizing round on the extracted wires
# resized 37 cells and put 2 hold buffers in, its route ended clean after five iterations, one antenna round put 6
# diodes in, and the extracted setup went from -1.859 ns to -0.112 ns with no antenna net left (x14 in
# runs/top-r29.rst). The same round with 7 pin swaps as well left 5 shorts on Metal2 beside the write buffer's
# registers through two routes of the markers' neighbours (x13). On release 1.6's routed database the first round
# left setup at -0.030 ns on its extracted routes, and a second round, sizing again on them, at +0.186 ns (x21 in
# runs/top-r31.rst).
export ECO_REPAIR = 1
export ECO_BUFFERING = 0
export ECO_ROUNDS = 2

# A buffer at the reset tree's root, and a setup margin that covers flat timing's reading of the lanes' select paths
# In top-r30 the last delay cell at the root drove 0.273 pF at 1.717 ns of slew, and flat timing read the scan modes'
# 8 ns bound from rst_n into the partition's reset pins at -1.134 ns, where the top's own timing, on the partition's
# view, read +0.304 ns. Flat timing read u_imaging.u_lane[1].select_11[0] at -0.130 ns, where the ECO round, at a
# margin of 0.05 ns, left it at +0.031 ns by sign-off's reading.
export ECO_RESET_ROOT_BUFFER = 1
export ECO_SETUP_MARGIN = 0.3

# A delay cell in front of each of the partition's scan inputs
# Flat timing of release 1.6 read hold at -0.028 ns from scan_in[20] into u_cscan/u_samples.sample_data[12]'s scan
# input, where the top's timing on the partition's view read about +0.07 ns, and those paths have over 3 ns of setup
# slack. With the cells, on a copy of release 1.6's routed database, flat timing read hold through the partition's
# pins at +0.053 ns (x21 in runs/top-r31.rst).
export ECO_SCAN_INPUT_DELAY = sg13g2_dlygate4sd3_1

# Drivers of pins over their slew or capacitance limit sized up within their family
# Release 1.6's top left load over its limit at 79 pins at the slow corner, at the store's read-data registers
# (sg13g2_sdfrbpq_1, 0.3 pF limit), which drive up to 0.437 pF across the core on the routed wires.
export ECO_LIMIT_SIZING = 1

# No clones of clock buffers
# With 21 clones beyond macros and 80 far-leaf clones on that tree, the first global route of top-r20 read setup
# -29.1 ns and hold -8.5 ns before repair, against -8.7 and -2.1 ns for top-r18's tree without them.
export CTS_SPLIT_LEAVES = 0

# A clone of a clock gate for its registers in another row of macros
# Each of the store's read-data gates clocks registers in both channels, and the tree builder crossed the banks with
# 12 nets of each gate's tree; hold at top-r29's first global route read -0.851 ns on one of them.
export CTS_SPLIT_GATED_ROWS = 1

# Leaf buffers moved to their registers
# The tree builder's obstruction legalization left 80 leaf nets over 200 um, the read-data clock gates' up to 796 um
# long, with 468 ps of clock slew at typical (top-r23). Without that legalization they fell to 16, but on the same
# estimates the global route's first timing repair stopped over capacity (GRT-0232) and setup read -9.6 ns after its
# second round, against -2.5 ns with it, so the tree keeps it and only the far leaves move (runs/top-r24.rst).
export CTS_MOVE_FAR_LEAVES = 1

# Registers on the register tree's inner nets moved to its leaves
# The tree builder hung a few registers on the level-4 nets of the register tree, up to 967 um from their buffer, and
# three of them saw up to 203 ps of clock slew at typical against 150 ps (top-r24, sign-off).
export CTS_MOVE_FAR_REGISTERS = 1

# Global-route reserves by layer
# With the tree and its repairs in, reserves of 0.65, 0.5 and 0.15 left the router in overflow after three rounds
# of 50 iterations, at the write buffer's gap and the store's east end (runs/top-r16.rst).
export ROUTING_ADJUSTMENTS = Metal2 0.4 Metal3 0.3 Metal4-Metal5 0.1

# Views for chip integration, by corner and its Liberty name
export VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
