# Extracted timing of the routed database, with a repair where the level asks for it
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
source $::env(FLOW_ROOT)/flow/common/routing.tcl
set_propagated_clock [all_clocks]

# Save the routed database as it stands where the level asks for no repair
if {!$::env(ECO_REPAIR)} {
  write_db $::env(RESULTS_DIR)/5_eco.odb
}

# Extract a saved database in a session of its own, and read it at both corners
# Extraction rewrites the wires in memory and drops the router's patches, and a router run on those wires stopped on
# DRT-1010 and DRT-0206 and left shorts, so extraction never runs in the session that routes.
proc extract {odb} {
  set spef $::env(RESULTS_DIR)/eco.spef
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set output [open $script w]
  puts $output "read_db $odb"
  puts $output "define_process_corner -ext_model_index 0 X"
  puts $output "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $output "write_spef $spef"
  close $output
  puts "eco: extracting $odb"
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/eco_extract.log 2>@1
  write_corner_spefs $spef $::env(RESULTS_DIR)/eco
  read_extracted
}

# Read the extracted parasitics of both corners
proc read_extracted {} {
  read_corner_spefs $::env(RESULTS_DIR)/eco
}

# Pins over their slew or capacitance limit at either corner, each as {kind pin}
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^max (\S+)} $line -> kind]} {
      continue
    }
    if {[string match "*VIOLATED*" $line]} {
      lappend found [list $kind [lindex $line 0]]
    }
  }
  return $found
}

# Setup WNS at slow, hold WNS at slow and fast, and the counts of slew and capacitance misses
proc timing_figures {} {
  set slew 0
  set capacitance 0
  foreach violation [limit_violations] {
    incr [lindex $violation 0]
  }
  list [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::worst_slack_scene slow min] * 1e9}] \
    [expr {[sta::worst_slack_scene fast min] * 1e9}] $slew $capacitance
}

proc describe {figures} {
  format "setup WNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast), %d slew and %d capacitance misses" \
    {*}$figures
}

# Tell whether the figures leave anything to repair
proc missed {figures} {
  lassign $figures setup hold_slow hold_fast slew capacitance
  expr {min($setup, $hold_slow, $hold_fast) < 0 || $slew || $capacitance}
}

# Signal nets, other than clocks, whose guides pass within 10 um of a marker of the router's report
# The nets that a marker names are left out, since with their wires removed the router takes the same path again.
proc marker_neighbours {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [open $report]
  set text [read $input]
  close $input
  set named [lmap name [regexp -all -inline {net:\S+} $text] {string map {\\ {}} [string range $name 4 end]}]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]] \
      {expr {round($value * $dbu)}}]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
      || [string map {\\ {}} [$net getName]] in $named} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the nets without wires, then route the neighbours of any markers left afresh, up to twice
# A net rerouted past a macro's pin edge can settle in a short with the macro's supply pins that the router keeps to
# its last iteration, and the router clears it once the nets beside it are routed again. The router therefore stops
# after a level's number of iterations.
proc route_changed {} {
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  set route_args [list -verbose 1 -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  detailed_route {*}$route_args -or_seed 1
  for {set retry 1} {$retry <= 2} {incr retry} {
    set nets [marker_neighbours $drc_report]
    if {![llength $nets]} {
      break
    }
    puts "eco: routing [llength $nets] neighbours of markers afresh"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_args -or_seed [expr {$retry + 1}]
  }
  set input [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $input]]
  close $input
  return $count
}

# Drive each reset tree from a buffer beside the last of the delay cells at its root
# The delay cells that hold a reset tree back at its root (flow/common/reset_tree.tcl) are the kit's weakest drivers,
# and the last of them drives the route to the tree's first buffers. In top-r30 that route was 0.273 pF, which the
# delay cell drove at 1.717 ns of slew in 1.795 ns, and flat timing read the scan modes' 8 ns bound from rst_n into
# the partition's reset pins at -1.134 ns. A buffer beside the delay cell drives the route in its place, and the tree
# keeps its delay cells. The cells are found by the master that the level's RESET_TREE_DELAY names and by the name
# that reset_tree.tcl gives them.
proc buffer_reset_roots {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delays $::env(RESET_TREE_DELAY)
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $delays || ![string match reset_tree_*_delay_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set chained 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] in $delays} {
        set chained 1
      }
      lappend loads [sta::find_pin [$iterm getName]]
    }
    if {$chained || ![llength $loads]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name reset_root \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: [$inst getName] drives [llength $loads] loads of [$net getName] through a $cell beside it"
    incr buffered
  }
  return $buffered
}

# Put a delay cell in front of each scan input pin of a partition
# Flat timing read hold at the partition's scan inputs about 0.1 ns below the top's reading on the partition's view
# (scan_in[20] into u_cscan/u_samples.sample_data[12] at -0.022 ns, where the top read +0.072 ns at u_cscan/scan_in[0]),
# and those paths have over 3 ns of setup slack.
proc delay_partition_scan_inputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PARTITION_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$iterm getName]]] -buffer_name scan_input_delay \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr delayed
    }
  }
  return $delayed
}

# Size up the driver of each net with a pin over its slew or capacitance limit, to the next drive strength of its family
# Where the level asks for no new buffers, nothing else repairs those limits on the routed database. In release 1.6
# the top's routed wires left the store's read-data registers (sg13g2_sdfrbpq_1, 0.3 pF limit) driving up to 0.437 pF
# across the core; their family's next strength takes 0.6 pF. A driver with no larger cell in its family is left as
# it is.
proc size_limit_drivers {} {
  set sized {}
  foreach violation [limit_violations] {
    set pin [sta::find_pin [lindex $violation 1]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $sized || ![regexp {^(.*)_(\d+)$} $master -> family strength]} {
      continue
    }
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp {^(.*)_(\d+)$} [$candidate getName] -> other_family other] && $other_family eq $family
          && $other > $strength && ($larger eq {} || $other < [lindex $larger 0])} {
          set larger [list $other [$candidate getName]]
        }
      }
    }
    if {$larger eq {}} {
      continue
    }
    set cell [sta::find_liberty_cell [lindex $larger 1]]
    set sta_inst [[sta::find_pin [$driver getName]] instance]
    if {$cell eq "NULL" || ![sta::equiv_cell_ports [$sta_inst liberty_cell] $cell]} {
      continue
    }
    sta::replace_cell_cmd $sta_inst $cell
    lappend sized [$inst getName]
  }
  return [llength $sized]
}

# Time the routed wires, extracted
extract $::env(RESULTS_DIR)/5_route.odb
set before [timing_figures]
puts "eco: routed, [describe $before]"

# Repair slew, capacitance, setup and hold on the extracted wires, route again and extract, in up to three rounds
# The resizer times the nets that it changes on their Steiner trees and every other net on its extracted wires, as
# sign-off times them, so the margins need only cover the changed nets. A round runs even where timing meets, since
# the routed wires can break the slew and capacitance limits, and another follows while the new routes miss, because
# antenna diodes and the router's detours lengthen nets that the repair did not touch.
set after $before
set rounds 0
if {$::env(ECO_REPAIR)} {
  remove_fillers
  set dbu [$block getDbUnitsPerMicron]
  set eco_buffer sg13g2_buf_4
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set rounds $round
    set placed {}
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
      }
    }

    # Time the changed nets on their Steiner trees and the others on their extracted wires
    # Global routes read back from a routed database can miss pins of a net (RSZ-0074), so they are not timed.
    # The sizing of limit drivers changes cells outside the resizer, on the extracted wires of the round before, so it
    # comes before the parasitics are estimated and read: after it, in the round that found 4 such drivers, the
    # resizer stopped on an inconsistent parasitics state (EST-0104).
    global_route -start_incremental
    if {$::env(ECO_LIMIT_SIZING)} {
      puts "eco: round $round, [size_limit_drivers] drivers of pins over their slew or capacitance limit sized up"
    }
    estimate_parasitics -placement
    read_extracted
    set wire_length [expr {$::env(ECO_WIRE_LENGTH_REPAIR) ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
    if {$::env(ECO_BUFFERING)} {
      repair_design -slew_margin 20 -cap_margin 20 {*}$wire_length
    }

    # Buffer the pins that repair_design leaves over a limit: a load halfway from its driver, a driver beside itself
    # The resizer sizes its repeaters by each net's Steiner tree, and the routes along the table's pin edge run over
    # twice as long, so it leaves those nets as they were. A buffer beside a macro's pins crowds the routes that
    # reach them, so a load's buffer stands halfway. Ports and the nets that they drive are left to the level above.
    set buffered {}
    foreach violation [expr {$::env(ECO_BUFFERING) ? [limit_violations] : {}}] {
      set pin [sta::find_pin [lindex $violation 1]]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [$iterm getName] in $buffered || [$driver getName] in $buffered} {
        continue
      }
      set net [$iterm getNet]
      lassign [$driver getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [sta::find_pin [$load getName]]
          }
        }
      } else {
        set loads [list $pin]
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {($x + $load_x) / 2}]
        set y [expr {($y + $load_y) / 2}]
      }
      lappend buffered [$iterm getName]
      insert_buffer -buffer_cell $eco_buffer -load_pins $loads -buffer_name eco_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "eco: round $round, [llength $buffered] pins buffered after repair_design"
    if {$round == 1 && $::env(ECO_RESET_ROOT_BUFFER)} {
      puts "eco: [buffer_reset_roots $::env(RESET_TREE_BUFFER)] reset trees driven from a buffer at their root"
    }
    if {$round == 1 && $::env(ECO_SCAN_INPUT_DELAY) ne ""} {
      puts "eco: [delay_partition_scan_inputs $::env(ECO_SCAN_INPUT_DELAY)] partition scan inputs behind a delay cell"
    }
    # Where the level asks for no new buffers, setup is repaired by sizing and pin swaps alone
    set sizing [expr {$::env(ECO_BUFFERING) ? {} : {-skip_buffering -skip_gate_cloning -skip_buffer_removal}}]
    repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) {*}$sizing {*}[pin_swap]
    repair_timing -hold -verbose -hold_margin 0.05

    # Legalize the new and resized cells around the others, held in place
    set unchanged {}
    foreach inst $placed {
      if {[dict get $cells [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
      }
    }
    legalize
    foreach inst $unchanged {
      $inst setPlacementStatus PLACED
    }

    # Route the nets of new, resized and moved cells again, then repair the antennas that they break
    # The resizer removes the wires of the nets that it changes, and the incremental global route those of the nets
    # on moved cells.
    global_route -end_incremental
    set drc_count [route_changed]
    for {set antenna_round 1} {$antenna_round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr antenna_round} {
      if {![check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$antenna_round.rpt]} {
        break
      }
      repair_antennas -iterations 1 -ratio_margin 10
      set drc_count [route_changed]
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]

    # Time the new routes, extracted
    write_db $::env(RESULTS_DIR)/5_eco.odb
    extract $::env(RESULTS_DIR)/5_eco.odb
    set after [timing_figures]
    puts "eco: round $round, $drc_count routing violations, $antenna_nets antenna nets, [describe $after]"
    if {![missed $after]} {
      break
    }
  }

  # Fill the rows and save
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/5_eco.odb
}

# Report and save
if {$::env(ECO_REPAIR)} {
  set routes "$drc_count routing violations, $antenna_nets antenna nets"
  set summary "eco: before [describe $before]; after $rounds rounds [describe $after]; $routes"
} else {
  set summary "eco: [describe $before]; no repair"
}
puts $summary
set output [open $::env(RESULTS_DIR)/eco.txt w]
puts $output $summary
close $output
