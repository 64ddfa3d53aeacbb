# Placement
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_pdn.odb

# Read the flow constraints, with scan_en and test_mode free
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Place globally, for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source $::env(FLOW_ROOT)/flow/common/scan.tcl

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check and save
check_macros
check_supplies
check_constrained flow
report_design_area
write_db $::env(RESULTS_DIR)/3_place.odb
