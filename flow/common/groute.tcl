# Global route
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the flow constraints, for the timing on global-route parasitics
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Route on Metal2 to Metal5 with the layer reserves of the placement stage
source $::env(FLOW_ROOT)/flow/common/routing.tcl
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Count the congested cells of the routing grid and their overflow from the router's report
# The router writes no report when nothing overflows.
set congested 0
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr congested
      incr overflow $amount
    }
  }
  close $report
}

# Time the routed estimate with ideal clocks, as after placement
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack_scene slow max]
set setup_tns [sta::total_negative_slack_scene_cmd slow max]
set summary [format "global route: %d congested grid cells, overflow %d, setup WNS %.3f ns TNS %.2f ns (slow, flow constraints)" \
  $congested $overflow [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}]]
puts $summary
set output [open $::env(RESULTS_DIR)/groute.txt w]
puts $output $summary
close $output
write_db $::env(RESULTS_DIR)/4_groute.odb
