# Global route, with repair on the routed estimate
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
source $::env(FLOW_ROOT)/flow/common/antenna_cells.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]

# Read the flow constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Guard the nets that cross a partition's edge with antenna cells
# The partition's abstract has no antenna values, so its inputs and the gates that it drives are protected here.
protect_partition_nets

# Guard the far loads of the input ports' nets, where the level asks for it
if {$::env(PORT_ANTENNA_LENGTH) > 0} {
  protect_port_nets $::env(PORT_ANTENNA_LENGTH)
}

# Route on Metal2 to Metal5 with the layer reserves
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Count the congested cells of the routing grid and their overflow from the router's report
# The router writes no report when nothing overflows.
proc congestion {report} {
  set congested 0
  set overflow 0
  if {[file exists $report]} {
    set input [open $report]
    foreach line [split [read $input] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> amount]} {
        incr congested
        incr overflow $amount
      }
    }
    close $input
  }
  list $congested $overflow
}

# Time the routed estimate before repair
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set before [format "setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
  [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
  [expr {[sta::worst_slack_scene fast min] * 1e9}]]
puts "global route before repair: $before"

# Repair slew and capacitance with a margin for the detailed routes, then setup and hold, each inside the router's
# incremental mode, in the level's number of rounds
# The incremental router keeps the routes of unchanged nets: routing the whole design again after each round moved
# setup by up to 1.8 ns and hold by 0.4 ns from one route to the next (runs/top-r17.rst). Where an incremental route
# stops over capacity (GRT-0232 in runs/top-r16.rst), the whole design is routed again instead. Where the level asks
# for it, the whole design is routed again after every incremental route, since the incremental routes detoured the
# nets that a round changed and swung the top's setup by up to 15 ns between rounds (x15 in runs/top-r29.rst).
proc incremental_repair {name repairs} {
  global_route -start_incremental
  if {[catch {uplevel #0 $repairs} message]} {
    puts "global route: the repairs of $name stopped ($message)"
  }
  check_inputs
  legalize
  set report $::env(REPORTS_DIR)/congestion_$name.rpt
  file delete $report
  if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
    puts "global route: the incremental route after $name stopped ($message), so the whole design is routed again"
    global_route -allow_congestion -congestion_report_file $report -verbose
  } elseif {$::env(GROUTE_FULL_REROUTE)} {
    file delete $report
    global_route -allow_congestion -congestion_report_file $report
  }
  estimate_parasitics -global_routing
  set ::final_report $report
  puts [format "global route: after %s, setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" $name \
    [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene fast min] * 1e9}]]
}

# Buffer long wires on the routed estimate too, where the level asks for it
# At the top the rule found 1,107 wires over the limit on routes that detour round the store's macros, and buffers
# placed on their Steiner trees left a wire buffer driving 1.6 pF of routed wire (top-r19).
set wire_length [expr {$::env(GROUTE_WIRE_LENGTH_REPAIR) ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
set final_report $congestion_report

# Repair slew and capacitance on the level's layer RC for that repair, then time on the flow's own again
# The platform's RC file gives Metal5 0.086 fF/um where top-r23's extraction gave 0.205, so the repairs on its
# figures left the store's read and write buses up to 508.5 fF against 300 fF (top-r24, sign-off); on the fitted
# figures x12 left 2 loads over (runs/top-r26.rst).
proc with_layer_rc {layer_rc body} {
  if {$layer_rc eq $::env(LAYER_RC)} {
    uplevel 1 $body
    return
  }
  set saved $::env(LAYER_RC)
  set ::env(LAYER_RC) $layer_rc
  set_corner_rc
  estimate_parasitics -global_routing
  uplevel 1 $body
  set ::env(LAYER_RC) $saved
  set_corner_rc
  estimate_parasitics -global_routing
}
proc repair_loads {} {
  with_layer_rc $::env(GROUTE_DESIGN_LAYER_RC) {
    repair_design -slew_margin 20 -cap_margin 20 {*}$::wire_length
  }
}
if {$::env(GROUTE_REPAIR)} {
  for {set round 1} {$round <= $::env(GROUTE_REPAIR_ROUNDS)} {incr round} {
    incremental_repair design_$round {
      repair_loads
    }
    incremental_repair timing_$round {
      repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}[pin_swap]
      if {$::env(GROUTE_HOLD_REPAIR)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
      }
    }
  }

  # Repair slew and capacitance once more behind the last hold repair
  # A hold buffer goes in at the driver, ahead of the whole net, and the top's last round left hold buffers driving up
  # to 708 fF of bus wire (runs/top-r18.rst).
  incremental_repair design_last {
    repair_loads
  }

  # Repair setup once more behind it by sizing alone, on the level's layer RC for that pass, where the level asks
  # for it
  # In top-r28 the last slew and load repair put 29 buffers on 52 nets and took setup from +0.171 to -0.566 ns on
  # the store's bank address nets. Sizing adds no wire, so the slew and load repairs before it stand.
  if {$::env(GROUTE_TIMING_LAST)} {
    incremental_repair timing_last {
      with_layer_rc $::env(GROUTE_TIMING_LAST_LAYER_RC) {
        repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) \
          -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}[pin_swap]
        puts [format "global route: sizing on the %s layer RC, setup WNS %.3f ns TNS %.2f ns (slow)" \
          $::env(LAYER_RC) [expr {[sta::worst_slack_scene slow max] * 1e9}] \
          [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
      }
    }
  }
}

# Size the cells once more on the layer RC fitted to extraction, where the level asks for it
# The platform's RC file gives Metal5 0.086 fF/um where top-r23's extraction gave 0.205, so the repairs above size the
# drivers of long nets for as little as 40% of their load, and top-r23's extracted setup read 1.16 ns worse than its
# last global route. Buffering on the fitted figures crowded the store's channels (x2 in runs/top-r24.rst), so this
# pass only resizes cells and swaps pins, then repairs hold, on the fitted figures.
if {$::env(GROUTE_FITTED_SIZING)} {
  set ::env(LAYER_RC) fitted
  set_corner_rc
  estimate_parasitics -global_routing
  puts [format "global route: on the fitted layer RC, setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
    [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene fast min] * 1e9}]]
  incremental_repair fitted_sizing {
    repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}[pin_swap]
    if {$::env(GROUTE_HOLD_REPAIR)} {
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    }
  }

  # Route the whole design again, since the incremental route after the pass can detour the nets that it reroutes
  # In x9 it took u_store.u_wbuf.head[2] round 5.8 mm of route guides, against 1.0 mm before the pass, so that the
  # register drove 0.995 pF and setup read -9.350 ns; in x11 the whole route after the pass had no overflow
  # (runs/top-r26.rst).
  set ::final_report $::env(REPORTS_DIR)/congestion_fitted_route.rpt
  file delete $::final_report
  global_route -allow_congestion -congestion_report_file $::final_report -verbose
  estimate_parasitics -global_routing
  puts [format "global route: routed again, setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
    [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene fast min] * 1e9}]]
}

# Repair antennas on the global routes, where the level asks for it; the detailed route repairs them again
# Its reroute can stop over capacity (GRT-0232), and the whole design is then routed again and the antenna rounds
# after detailed routing take over.
if {$::env(GROUTE_ANTENNA_REPAIR)} {
  if {[catch {repair_antennas -iterations 5 -ratio_margin 20} message]} {
    puts "global route: antenna repair stopped ($message), so the whole design is routed again"
    global_route -allow_congestion -congestion_report_file $final_report -verbose
  }
}
check_placement -verbose
global_connect

# Report and save
# After an incremental route that ended over capacity, the antenna repair can leave the routes unread (EST-0005), and
# the whole design is then routed again.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global route: the routes could not be read ($message), so the whole design is routed again"
  global_route -allow_congestion -congestion_report_file $final_report -verbose
  estimate_parasitics -global_routing
}
lassign [congestion $final_report] congested overflow
set after [format "setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
  [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}] \
  [expr {[sta::worst_slack_scene fast min] * 1e9}]]
set summary "global route: $congested congested grid cells, overflow $overflow; before repair $before; after repair $after"
puts $summary
set output [open $::env(RESULTS_DIR)/groute.txt w]
puts $output $summary
close $output
report_checks -scenes slow -path_delay max -group_path_count 10 -format end -digits 3 > $::env(REPORTS_DIR)/groute_paths.rpt
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/groute_paths.rpt
check_supplies
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_groute.odb
