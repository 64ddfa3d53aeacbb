# Route the nets that the router's markers name afresh, with their neighbours, on a routed database
# Not part of the flow or CI. The top's ECO stage routes the neighbours of any markers that its route leaves, but
# leaves out clock nets and the nets that a marker names, and in top-r30 three markers against VDD stood in the write
# buffer's gap (runs/top-r30.rst). This script ran on a copy of top-r30's 5_eco.odb with the stage's marker report,
# at commit dd00ba2's flow, and left the router with 0 markers; signoff's routing, drc and lvs pass on top-r30 as
# routed, so the release does not take it.
# Run in the ORFS environment of the top (make ... run RUN_SCRIPT=...), with RESULTS_DIR holding test_in.odb and
# REPORTS_DIR the stage's eco_drc.rpt; it writes test_out.odb.
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/test_in.odb
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Signal nets, other than clocks, whose guides pass within 10 um of a marker of the router's report, and the nets
# that the markers name where asked for; supply nets are always left out
proc marker_neighbours {report {named_too 0}} {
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
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[string map {\\ {}} [$net getName]] in $named} {
      if {$named_too} {
        lappend nets $net
      }
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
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

# Route the named nets and their neighbours afresh, and count the markers left
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
set nets [marker_neighbours $drc_report 1]
puts "route_marker_nets: routing [llength $nets] nets afresh"
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed 4
set input [open $drc_report]
set count [regexp -all -line {^\s*violation type} [read $input]]
close $input
puts "route_marker_nets: $count markers left"
write_db $::env(RESULTS_DIR)/test_out.odb
