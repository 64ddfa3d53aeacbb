# Clock tree
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
source $::env(FLOW_ROOT)/flow/common/clock_sinks.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Read the flow constraints with ideal clocks
read_constraints $::env(SDC_FILE)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Take the early sinks off the tree
# The store's and grid's macros are clocked ahead of the flops, and the partition's clock pin ahead by the
# partition's own insertion delay, so the tree builder must not balance them with the registers.
set early [early_sinks]
foreach sink $early {
  lassign $sink moved measured advance
  lassign [trace_back [[$block findITerm $moved] getNet]] kind port
  if {$kind ne "port"} {
    error "$moved is not clocked from a port"
  }
  dict set clock_port $moved $port
  [$block findITerm $moved] disconnect
  puts "clock: $moved taken off the tree, to arrive $advance ns early at $measured"
}

# Give each clock gate's registers in another row of macros a clone of the gate, where the level asks for it
if {$::env(CTS_SPLIT_GATED_ROWS)} {
  split_gated_rows
}

# Build the register tree
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most. Where the
# level turns it off, the tree builder's own obstruction legalization is skipped: it joins macros and blockages that
# stand less than a buffer apart and moves every buffer inside the joined outline to its edge, which put leaf
# buffers 460 to 561 um from their registers in the partition's channel. Detailed placement then legalizes them.
set obstruction [expr {$::env(CTS_OBSTRUCTION_AWARE) ? {} : {-no_obstruction_aware}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$obstruction -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer each clock gate's output where the tree below it starts far away
# The kit has clock gates of one strength only, and the partition's law-end gate drove 0.11 pF of routed wire round
# a macro to its subtree, with 0.67 ns of slew and 0.72 ns of delay (runs/cscan-r4.rst).
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE)} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set farthest 0
      break
    }
    set load [[$iterm getInst] getBBox]
    set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $gate_x) + abs(([$load yMin] + [$load yMax]) / 2 - $gate_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest > $::env(CTS_GATE_BUFFER_DISTANCE) * 1000} {
    incr gate_buffers
    insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -net [$output getName] \
      -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
      -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
    set driven [[$inst findITerm GCLK] getNet]
    $driven setSigType CLOCK
    foreach iterm [$driven getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
      }
    }
  }
}
puts "clock: $gate_buffers clock gates buffered at their outputs"

# Hang each early sink on the tree where the clock arrives soon enough
foreach sink $early {
  lassign $sink moved measured advance
  hang_early_sink $moved $measured $advance [[$block findBTerm [dict get $clock_port $moved]] getNet]
}

# Move the registers that hang far away on inner nets of the tree to its leaves, where the level asks for it
if {$::env(CTS_MOVE_FAR_REGISTERS)} {
  move_far_registers $::env(CTS_LEAF_LENGTH)
}

# Move the leaf buffers that stand far from their registers, where the level asks for it
if {$::env(CTS_MOVE_FAR_LEAVES)} {
  move_far_leaves $::env(CTS_LEAF_LENGTH)
}

# Keep each ungated clock net on one side of every macro, and within IHP's fanout limit, then legalize the buffers
if {$::env(CTS_SPLIT_LEAVES)} {
  split_clock_sides
  split_clock_leaves $::env(CTS_LEAF_LENGTH)
}
split_clock_fanout 8
estimate_parasitics -placement
legalize

# Clone or move the leaf buffers that still reach registers far away once they stand legal, where the level asks
# for the leaf clones
if {$::env(CTS_SPLIT_LEAVES)} {
  split_far_sinks $::env(CTS_LEAF_LENGTH)
  split_clock_fanout 8
  legalize
}
estimate_parasitics -placement
report_early_sinks $early $::env(REPORTS_DIR)/clock_sinks.rpt

# Read the constraints again against the built tree
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Record the registers' mean insertion delay, which the top allows for at a partition's clock pin
set latency [expr {[mean_clock_arrival clk slow]}]
set output [open $::env(RESULTS_DIR)/clock_latency.txt w]
puts $output [format "%.3f" $latency]
close $output
puts [format "clock: mean register insertion delay %.3f ns (slow)" $latency]

# Repair setup, then hold with some margin at both corners
# A hold repair that reaches the resizer's buffer limit (RSZ-0060) keeps the buffers that it has placed, and the
# later repairs and the ECO stage take up what it left.
repair_timing -setup -verbose {*}[pin_swap]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose} message]} {
  puts "clock tree: hold repair stopped ($message)"
}
legalize
check_placement -verbose
global_connect

# Report and save
report_clock_skew
set setup_wns [sta::worst_slack_scene slow max]
set hold_wns [sta::worst_slack_scene fast min]
set summary [format "clock tree: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), latency %.3f ns" \
  [expr {$setup_wns * 1e9}] [expr {$hold_wns * 1e9}] $latency]
puts $summary
set output [open $::env(RESULTS_DIR)/cts.txt w]
puts $output $summary
close $output
check_supplies
report_design_area
write_db $::env(RESULTS_DIR)/4_cts.odb
