# Final database, netlist and parasitics
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_eco.odb

# Check that every net is routed and every supply joined
check_supplies
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Write the database, the DEF under the name that the GDS step of ORFS reads, and the netlist without physical-only cells
# Extraction drops the router's patch wires from the database in memory, so they are written before it.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $::env(RESULTS_DIR)/final.v

# Extract the routed parasitics with the LEF's via resistance, and scale them for each corner
set_corner_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
write_corner_spefs $::env(RESULTS_DIR)/final.spef $::env(RESULTS_DIR)/final

# Time the flow constraints on the extracted parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_spefs $::env(RESULTS_DIR)/final
set summary [format "final: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns TNS %.2f ns (fast), flow constraints" \
  [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
  [expr {[sta::worst_slack_scene fast min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd fast min] * 1e9}]]
puts $summary
set output [open $::env(RESULTS_DIR)/final.txt w]
puts $output $summary
close $output
report_checks -scenes slow -path_delay max -group_path_count 20 -format end -digits 3 > $::env(REPORTS_DIR)/final_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -format end -digits 3 >> $::env(REPORTS_DIR)/final_paths.rpt
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/final_paths.rpt
report_design_area
