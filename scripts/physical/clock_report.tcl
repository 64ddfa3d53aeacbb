# Clock tree report of one level at one corner

source [file join [file dirname [info script]] .. .. flow common query.tcl]

# Kit and view names of each corner
set corner_names {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C view slow_1p08V_125C}
  typ {cells sg13g2_stdcell_typ_1p20V_25C sram typ_1p20V_25C view typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C view fast_1p32V_m40C}
}

# Value of a setting from the environment, which the driver fills
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Fail on a file that is not there
proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

# Run a command and fail on a name that matches nothing or a parasitic that finds no net
proc run_checked {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$status} {
    error "$what: $message"
  }
  set misses [regexp -all -line {not found|matches nothing|not connected} $report]
  if {$misses} {
    error "$what: $misses names that match nothing or connect nowhere"
  }
}

set corner [setting CORNER]
set out [setting OUT]
if {![dict exists $corner_names $corner]} {
  error "corner $corner is not one of [dict keys $corner_names]"
}
set names [dict get $corner_names $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set clock_gate [setting CLOCK_GATE]

# Read the layout
read_db [need_file [setting ODB]]
set block [ord::get_db_block]
puts "clock report: [$block getName] at $corner"

# Read the corner's Liberty: the cells, each SRAM and each partition that the layout holds
# A macro master without a kit view is taken as a partition, whose views the level's folder holds.
define_corners $corner
read_liberty [need_file $kit/sg13g2_stdcell/lib/[dict get $names cells].lib]
set partition_masters {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  set sram $kit/sg13g2_sram/lib/${master}_[dict get $names sram].lib
  if {[string match RM_IHPSG13_* $master]} {
    read_liberty [need_file $sram]
  } else {
    read_liberty [need_file [setting PARTITION_VIEWS]/${master}_[dict get $names view].lib]
    lappend partition_masters $master
  }
}

# Read the flow constraints with the tree taken as built, then the parasitics
set ::clock_tree_built 1
foreach file [setting SDC] {
  run_checked $file {read_sdc [need_file $file]}
}
set spef [need_file [setting SPEF]]
run_checked $spef {read_spef $spef}
set_propagated_clock [all_clocks]

# Fail on a clock net that the SPEF leaves unannotated, since its delay would then be an estimate
# The report lists drivers, among them the dummy loads' outputs, which drive no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [$pin net] ne "NULL" && [llength [get_property $pin clocks]]} {
    lappend unannotated [get_full_name [$pin net]]
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] clock nets have no parasitics in $spef: [lrange $unannotated 0 4]"
}

# Time the design, so that every clock pin has its arrivals
if {[info commands ::clock_arrival::edges] eq ""} {
  error "the SDC did not source the clock arrival procedures of /opt/signoff/sdc.tcl"
}
sta::worst_slack_cmd max

# Clock cells that pass the clock on, by their masters' names
proc passes_clock {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dly*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Position of a net's driver in dbu, a port's pin where no cell drives it
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$driver getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Longest Manhattan span of a net from its driver to a load, in um, kept by net
set spans [dict create]
proc net_span {net} {
  global spans
  set name [$net getName]
  if {![dict exists $spans $name]} {
    lassign [driver_point $net] driver_x driver_y
    set longest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict set spans $name [expr {double($longest) / $dbu}]
  }
  dict get $spans $name
}

# Group of a sink: the nearest clock gate above it, else the branch of the ungated tree that it hangs from
# The branch is named by the buffer just below the first net, counted from the port, that drives more than one
# load of the tree. A macro's and a partition's clock pins form groups of their own.
proc sink_group {iterm} {
  global clock_gate partition_masters
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $partition_masters} {
    return "partition [[$iterm getInst] getName]"
  }
  if {[$master isBlock]} {
    return macros
  }
  set path {}
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match $clock_gate $name]} {
      return "gate [$inst getName]"
    }
    if {![passes_clock $name]} {
      return "driven by [$inst getName]"
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq "NULL"} {
      error "clock cell [$inst getName] has no input net"
    }
    set path [linsert $path 0 [list $inst $input]]
    set net $input
  }
  foreach step $path {
    lassign $step inst input
    set loads 0
    foreach pin [$input getITerms] {
      incr loads [$pin isInputSignal]
    }
    if {$loads > 1} {
      return "branch [$inst getName]"
    }
  }
  return root
}

# Sinks of every clock: register, macro and partition clock pins, clock gates left out
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match $clock_gate [get_name $cell]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "clock pin [get_full_name $pin] is not in the layout"
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  foreach side {min max} {
    set [set side]_edges [::clock_arrival::edges $vertex $edge $side]
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    set key [list $clock_name $corner $edge]
    if {![dict exists $min_edges $key] || ![dict exists $max_edges $key]} {
      continue
    }
    set arrival [expr {([dict get $min_edges $key] + [dict get $max_edges $key]) / 2 * 1e9}]
    set slew [expr {[get_property $pin slew_max] * 1e3}]
    set net [$iterm getNet]
    dict lappend sinks $clock_name [list [get_full_name $pin] [sink_group $iterm] $arrival $slew [$net getName] [net_span $net]]
  }
}

# Fail on a clock that reaches no sink
set clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    error "clock $name reaches no register, macro or partition clock pin"
  }
  lappend clocks $name
}

# Figures of a set of sinks: count, insertion delay, skew, worst slew and longest leaf net
proc figures {members} {
  set arrivals [lmap member $members {lindex $member 2}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set slew {0 ""}
  set span {0 ""}
  foreach member $members {
    lassign $member pin group arrival pin_slew net net_span
    if {$pin_slew > [lindex $slew 0]} {
      set slew [list $pin_slew $pin]
    }
    if {$net_span > [lindex $span 0]} {
      set span [list $net_span $net]
    }
  }
  list [llength $members] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]] \
    [format %.0f [lindex $slew 0]] [lindex $slew 1] [format %.0f [lindex $span 0]] [lindex $span 1]
}

# Write one row for each clock, then for each of its groups, tab separated
set output [open $out/clock_report_$corner.tsv w]
set detail [open $out/clock_report_${corner}_pins.tsv w]
foreach clock $clocks {
  set members [dict get $sinks $clock]
  puts $output [join [concat ROW $clock all $corner [figures $members]] \t]
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 1] $member
    puts $detail [join [concat $clock $corner $member] \t]
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    puts $output [join [concat ROW $clock [list $group] $corner [figures [dict get $groups $group]]] \t]
  }
  puts "clock report: $clock has [llength $members] sinks in [dict size $groups] groups at $corner"
}
close $detail
close $output
