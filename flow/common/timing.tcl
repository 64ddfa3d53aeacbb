# Timing of one mode after placement
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
set mode $::env(MODE)
read_db $::env(RESULTS_DIR)/3_place.odb

# Find the mode's SDC files in the sign-off configuration, so that flow and sign-off read the same list
set configuration [read [open $::env(FLOW_ROOT)/signoff/$::env(DESIGN_NAME).toml]]
if {![regexp "\\\[\\\[mode\\\]\\\]\\s*name\\s*=\\s*\"$mode\"\\s*sdc\\s*=\\s*\\\[(\[^\]\]*)\\\]" $configuration -> list]} {
  error "mode $mode is not in signoff/$::env(DESIGN_NAME).toml"
}
set files [lmap file [regexp -all -inline {"[^"]+"} $list] {file join $::env(FLOW_ROOT) [string trim $file \"]}]

# Read the constraints, failing on a name that matches nothing
read_constraints $files
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
estimate_parasitics -placement

# List the endpoints that the mode leaves unconstrained
# Only the flow constraints stop the placement on them; by mode they are counted here and judged at sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end]

# Report the worst paths at the slow corner and the summary
set report $::env(REPORTS_DIR)/timing_$mode.rpt
report_checks -scenes slow -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 3 > $report
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
set output [open $report a]
puts $output "Unconstrained endpoints: [llength $unconstrained]\n[join $unconstrained \n]"
close $output
set setup_wns [sta::worst_slack_scene slow max]
set setup_tns [sta::total_negative_slack_scene_cmd slow max]
set hold_wns [sta::worst_slack_scene fast min]
set summary [format "%-14s setup WNS %7.3f ns TNS %9.2f ns (slow), hold WNS %7.3f ns (fast), %d unconstrained endpoints" \
  $mode [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [llength $unconstrained]]
puts "timing: $summary"
set output [open $::env(RESULTS_DIR)/timing_$mode.txt w]
puts $output $summary
close $output
