# C-scan partition
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = cscan
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8
export FLOW_ROOT = $(ROOT)

# Margins of the repairs: the first run lost 0.41 ns of setup and 0.16 ns of hold from global route to the extracted
# routes (runs/cscan-r1.rst). The flow now times at sign-off's scaling and the ECO stage repairs the extracted wires,
# and a hold margin of 0.2 ns asked the tree step for a buffer at 1,277 endpoints until the resizer stopped (RSZ-0060).
export HOLD_MARGIN = 0.1
export SETUP_MARGIN = 0.5
include $(ROOT)/flow/common/config.mk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/cscan.sdc
export SYNTH_SCRIPT = $(ROOT)/flow/common/synth.tcl
export ABC_AREA = 1
export CLOCK_GATE = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 8
# Leave only sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 takes its place at the floorplan
export SYNTH_FLOP_DONT_USE = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll*

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
# Read both macros so that every wrapper elaborates
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export CORNERS = slow fast
export PARTITION_LEFS =
export PARTITION_SLOW_LIBS =
export PARTITION_FAST_LIBS =

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 52
export CORE_MARGIN = 2
export MACRO_HALO = 6

# Power grid
export SUPPLY_NETS = VDD_CS VSS

# Scan
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_CHAINS = clk:0-3
export SCAN_CHAIN_LENGTH = 500

# Views for the top, by corner and its Liberty name
export VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Placement, spreading the cells to their utilization with some margin
export PLACE_DENSITY = 0.55

# Clock tree: no early sinks and no partitions
export CTS_EARLY_MACROS =
export CTS_MACRO_ADVANCE = 0
export PARTITION_MASTERS =
export PARTITION_LATENCY =

# Global-route reserves by layer, and placement that spreads cells where routes crowd
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.25 Metal4-Metal5 0.1
export PLACE_ROUTABILITY = 1

# Two rounds of repair at global route, so that the second round sees the routes of the first round's buffers
# (runs/cscan-r3.rst: slew and load misses after detailed routing)
export GROUTE_REPAIR_ROUNDS = 2
