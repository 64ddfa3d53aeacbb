# Detailed route
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_groute.odb

# Release the partitions' output nets, which no repair changes from here on, so that antenna repair can reach them
foreach net [partition_output_nets] {
  $net setDoNotTouch 0
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Fill the rows before routing, without decap cells
# Fill placed before detailed routing routes clean, and IHP's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route on Metal2 to Metal5
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/route_drc.rpt -or_seed 1]
detailed_route {*}$route_args

# Repair antennas that the routes made, and route the changed nets again, in the level's number of rounds
# The fill gives way to the diodes, and fills the rows again after them.
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/antenna_$round.rpt]} {
    break
  }
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
}

# Count what is left
set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
set drc_count 0
if {[file exists $::env(REPORTS_DIR)/route_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [read [open $::env(REPORTS_DIR)/route_drc.rpt]]]
}
set summary "detailed route: $drc_count routing violations, [expr {$violations ? "antenna violations left" : "no antenna violations"}]"
puts $summary
set output [open $::env(RESULTS_DIR)/route.txt w]
puts $output $summary
close $output
write_db $::env(RESULTS_DIR)/5_route.odb
