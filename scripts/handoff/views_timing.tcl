# Timing views against port budgets
set failures {}

# Stop with a failed verdict when an input can't be read
proc stop {message} {
  puts "VIEWS TIMING FAIL: $message"
  exit 1
}

# Record the outcome of one item
proc judge {item ok message} {
  global failures
  if {$ok} {
    puts "pass $item: $message"
  } else {
    puts "FAIL $item: $message"
    lappend failures $item
  }
}

# Read the arguments
set arguments [dict create libs {} sdc "" latency none case none report ""]
foreach {name value} $argv {
  switch -- $name {
    --lib {dict lappend arguments libs $value}
    --sdc {dict set arguments sdc $value}
    --latency {dict set arguments latency $value}
    --case {dict set arguments case $value}
    --report {dict set arguments report $value}
    default {stop "unknown argument $name"}
  }
}
foreach file [concat [dict get $arguments libs] [list [dict get $arguments sdc]]] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
if {![llength [dict get $arguments libs]]} {
  stop "no Liberty view given"
}

# Record the SDC's constraints in an interpreter of their own
# The budgets count from the mean clock arrival at the registers, which at_mean_arrival names. Any command that this
# file does not know stops the check.
set sdc [dict create clocks {} uncertainty {} delays {} cases {} false_setup {} false_hold {} max_delay {} load 0.0]
proc options {arguments flags} {
  set result [dict create positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string match -* $word] && ![string is double $word]} {
      if {$word in $flags} {
        dict set result $word 1
      } else {
        dict set result $word [lindex $arguments [incr index]]
      }
    } else {
      dict lappend result positional $word
    }
  }
  return $result
}
proc objects {items kind} {
  set names {}
  foreach item $items {
    if {[string match $kind:* $item]} {
      lappend names [string range $item [string length $kind:] end]
    }
  }
  return $names
}
proc sdc_get_ports {patterns} {
  lmap pattern $patterns {string cat port: $pattern}
}
proc sdc_get_clocks {patterns} {
  lmap pattern $patterns {string cat clock: $pattern}
}
proc sdc_all_inputs {} {
  return inputs:*
}
proc sdc_all_outputs {} {
  return outputs:*
}
proc sdc_all_clocks {} {
  lmap name [dict keys [dict get $::sdc clocks]] {string cat clock: $name}
}
proc sdc_get_property {object property} {
  set name [lindex [objects $object clock] 0]
  if {$property ne "period" || ![dict exists $::sdc clocks $name]} {
    stop "SDC: get_property $property of $object is not known"
  }
  dict get $::sdc clocks $name period
}
proc sdc_create_clock {args} {
  set given [options $args {-add}]
  dict set ::sdc clocks [dict get $given -name] [dict create period [dict get $given -period] \
    ports [objects [lindex [dict get $given positional] 0] port]]
}
proc sdc_set_clock_uncertainty {args} {
  set given [options $args {-setup -hold}]
  foreach clock [objects [lindex [dict get $given positional] 1] clock] {
    foreach side {-setup -hold} {
      if {[dict exists $given $side] || (![dict exists $given -setup] && ![dict exists $given -hold])} {
        dict set ::sdc uncertainty $clock $side [lindex [dict get $given positional] 0]
      }
    }
  }
}
proc sdc_set_port_delay {kind args} {
  set given [options $args {-max -min -add_delay -clock_fall -network_latency_included -source_latency_included}]
  lassign [dict get $given positional] delay ports
  set sides [expr {[dict exists $given -max] ? "max" : [dict exists $given -min] ? "min" : "max min"}]
  foreach side $sides {
    dict lappend ::sdc delays [dict create kind $kind clock [lindex [objects [dict get $given -clock] clock] 0] \
      side $side delay $delay reference [dict exists $given -reference_pin] ports [concat [objects $ports port] \
      [objects $ports inputs] [objects $ports outputs]]]
  }
}
proc sdc_set_case_analysis {value ports} {
  dict lappend ::sdc cases {*}[objects $ports port]
}
proc sdc_set_false_path {args} {
  set given [options $args {-setup -hold}]
  if {![dict exists $given -from]} {
    return
  }
  foreach port [objects [dict get $given -from] port] {
    if {![dict exists $given -hold]} {
      dict lappend ::sdc false_setup $port
    }
    if {![dict exists $given -setup]} {
      dict lappend ::sdc false_hold $port
    }
  }
}
proc sdc_set_max_delay {args} {
  set given [options $args {-ignore_clock_latency}]
  if {[dict exists $given -from]} {
    foreach port [objects [dict get $given -from] port] {
      dict set ::sdc max_delay $port [lindex [dict get $given positional] 0]
    }
  }
}
proc sdc_set_load {args} {
  dict set ::sdc load [lindex [dict get [options $args {-pin_load -wire_load}] positional] 0]
}
proc sdc_at_mean_arrival {clock} {
  list -clock clock:$clock -reference_pin mean_arrival
}
proc sdc_ignore {args} {}
set reader [interp create]
foreach command {get_ports get_clocks all_inputs all_outputs all_clocks get_property create_clock set_clock_uncertainty
  set_case_analysis set_false_path set_max_delay set_load at_mean_arrival} {
  interp alias $reader $command {} sdc_$command
}
interp alias $reader set_input_delay {} sdc_set_port_delay input
interp alias $reader set_output_delay {} sdc_set_port_delay output
foreach command {set_timing_derate set_driving_cell set_propagated_clock} {
  interp alias $reader $command {} sdc_ignore
}
interp eval $reader {
  rename unknown {}
  rename source source_file
  proc source {path} {
    if {[string match */signoff/sdc.tcl $path]} {
      return
    }
    uplevel #0 [list source_file $path]
  }
}
set sdc_file [file normalize [dict get $arguments sdc]]
set text "[list source $sdc_file]\n"
if {[dict get $arguments case] ne "none"} {
  set input [open [dict get $arguments case]]
  foreach line [split [read $input] \n] {
    if {[lindex $line 0] eq "sdc"} {
      append text "[string range [string trim $line] 4 end]\n"
      puts "views timing case: [string range [string trim $line] 4 end]"
    }
  }
  close $input
}
if {[catch {interp eval $reader $text} message]} {
  stop "SDC $sdc_file: $message"
}
puts "views timing: $sdc_file, clocks [join [dict keys [dict get $sdc clocks]] {, }], [llength [dict get $sdc delays]]\
 port delays, load [dict get $sdc load] pF"

# Read one Liberty view: its pins with their arcs, each arc with its tables
# The parser follows the layout that write_timing_model gives, one attribute or group head on a line.
proc read_liberty {path} {
  set input [open $path]
  set library ""
  set pins [dict create]
  set pin ""
  set arc -1
  set table ""
  set index {}
  foreach line [split [read $input] \n] {
    set line [string trim $line]
    if {[regexp {^library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set library $name
    } elseif {[regexp {^bus\s*\(} $line]} {
      set pin ""
      set arc -1
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set pins $pin [dict create direction "" arcs {}]
      set arc -1
    } elseif {$pin ne "" && [regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^timing\s*\(\s*\)} $line]} {
      set arcs [dict get $pins $pin arcs]
      lappend arcs [dict create related "" type "" tables {}]
      dict set pins $pin arcs $arcs
      set arc [expr {[llength $arcs] - 1}]
    } elseif {$arc >= 0 && [regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      set arcs [dict get $pins $pin arcs]
      lset arcs $arc [dict replace [lindex $arcs $arc] related $related]
      dict set pins $pin arcs $arcs
    } elseif {$arc >= 0 && [regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
      set arcs [dict get $pins $pin arcs]
      lset arcs $arc [dict replace [lindex $arcs $arc] type $type]
      dict set pins $pin arcs $arcs
    } elseif {$arc >= 0 && [regexp {^(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
      if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
        set table skipped
      }
      set index {}
    } elseif {$arc >= 0 && [regexp {^index_1\s*\(\s*"([^"]+)"} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$table eq "skipped" && [regexp {^values\s*\(} $line]} {
      set table ""
    } elseif {$arc >= 0 && $table ne "" && [regexp {^values\s*\(\s*"([^"]+)"} $line -> values]} {
      set arcs [dict get $pins $pin arcs]
      set tables [dict get [lindex $arcs $arc] tables]
      dict set tables $table [list $index [split [string map {" " ""} $values] ,]]
      lset arcs $arc [dict replace [lindex $arcs $arc] tables $tables]
      dict set pins $pin arcs $arcs
      set table ""
    } elseif {[regexp {^values\s*\(} $line]} {
      close $input
      stop "$path: a values line outside a table of a pin's arc"
    }
  }
  close $input
  if {$library eq "" || ![dict size $pins]} {
    stop "$path holds no library with pins"
  }
  list $library $pins
}

# Number for the report in ns, or a dash
proc shown {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

# Value of a table at a load, interpolated linearly and held at its ends
proc lookup {table load} {
  lassign $table index values
  if {[llength $values] == 1 || ![llength $index]} {
    return [lindex $values 0]
  }
  if {$load <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set high [lindex $index $i]
    if {$load <= $high} {
      set low [lindex $index [expr {$i - 1}]]
      set fraction [expr {($load - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
  lindex $values end
}

# Worst value of the arcs of one type at a pin, over rise and fall: max or min
proc arc_value {pin_data type side load} {
  set found {}
  foreach arc [dict get $pin_data arcs] {
    if {[dict get $arc type] ne $type} {
      continue
    }
    dict for {name table} [dict get $arc tables] {
      lappend found [lookup $table $load]
    }
  }
  if {![llength $found]} {
    return ""
  }
  tcl::mathfunc::$side {*}$found
}

# Clock of a related pin, from the SDC's clocks
proc clock_of_pin {pin} {
  dict for {name clock} [dict get $::sdc clocks] {
    if {$pin in [dict get $clock ports]} {
      return $name
    }
  }
  return ""
}

# Tell whether an SDC port pattern matches a port, taking bits literally and a bus name for all its bits
proc port_matches {pattern name kind direction} {
  if {$pattern eq "*"} {
    return [expr {($kind eq "inputs" && $direction eq "input") || ($kind eq "outputs" && $direction eq "output")}]
  }
  set literal [string map {[ \\[ ] \\]} $pattern]
  expr {[string match $literal $name] || [string match "$literal\\\[*\\\]" $name]}
}

# Budget of a port from the SDC: {clock delay reference} for a side, or empty
proc budget {name direction side} {
  set found {}
  foreach delay [dict get $::sdc delays] {
    if {[dict get $delay kind] ne $direction || [dict get $delay side] ne $side} {
      continue
    }
    foreach pattern [dict get $delay ports] {
      set kind [expr {$pattern eq "*" ? "${direction}s" : "port"}]
      if {[port_matches $pattern $name $kind $direction]} {
        set found [list [dict get $delay clock] [dict get $delay delay] [dict get $delay reference]]
      }
    }
  }
  return $found
}

# Tell whether a port is named by a list of SDC patterns
proc named_by {name patterns} {
  foreach pattern $patterns {
    if {[port_matches $pattern $name port ""]} {
      return 1
    }
  }
  return 0
}

# Read the views and the measured insertion delay
set views {}
foreach path [dict get $arguments libs] {
  lappend views [read_liberty $path]
}
set measured ""
if {[dict get $arguments latency] ne "none"} {
  if {![file readable [dict get $arguments latency]]} {
    stop "[dict get $arguments latency] is missing"
  }
  set input [open [dict get $arguments latency]]
  set measured [string trim [read $input]]
  close $input
  if {![string is double -strict $measured]} {
    stop "[dict get $arguments latency] holds no insertion delay"
  }
}

# Midpoint of the clock tree paths that a view gives a clock pin
proc tree_midpoint {pins clock_pin} {
  if {![dict exists $pins $clock_pin]} {
    return ""
  }
  set low [arc_value [dict get $pins $clock_pin] min_clock_tree_path min 0]
  set high [arc_value [dict get $pins $clock_pin] max_clock_tree_path max 0]
  if {$low eq "" || $high eq ""} {
    return ""
  }
  expr {($low + $high) / 2.0}
}

# Find the reference latency of each clock at each view
# The measured delay is the mean insertion delay of clk at the slow corner. Other corners scale it by the views'
# clock tree paths, and other clocks take those paths' midpoint, so both are estimates.
set slow_view [lsearch -glob -index 0 $views *slow*]
set latencies [dict create]
dict for {clock settings} [dict get $sdc clocks] {
  set clock_pin [lindex [dict get $settings ports] 0]
  set slow_midpoint [expr {$slow_view >= 0 ? [tree_midpoint [lindex $views $slow_view 1] $clock_pin] : ""}]
  foreach view $views {
    lassign $view library pins
    set midpoint [tree_midpoint $pins $clock_pin]
    if {$midpoint eq ""} {
      stop "$library gives $clock_pin no clock tree paths, so its latency is unknown"
    }
    if {$clock eq "clk" && $measured ne "" && $slow_midpoint ne ""} {
      set estimate [expr {[string match *slow* $library] ? "measured" : "estimate, scaled by the clock tree paths"}]
      dict set latencies $library $clock [list [expr {$measured * $midpoint / $slow_midpoint}] $estimate]
    } else {
      dict set latencies $library $clock [list $midpoint "estimate, midpoint of the clock tree paths"]
    }
  }
}

# Report the margins of every port at every view
set report [open [dict get $arguments report] w]
puts $report "Port budgets of [file tail $sdc_file] against the timing views, margins in ns (negative is a miss)"
puts $report "Setup: period - uncertainty - input delay - latency - setup, or period - uncertainty + latency - output"
puts $report "delay - clock to output. Hold: latency + input delay - hold - uncertainty, or clock to output - latency"
puts $report "+ output delay - uncertainty. Latency is the clock's arrival at the budget's reference register."
set misses {}
set differences {}
foreach view $views {
  lassign $view library pins
  set worst_setup ""
  set worst_hold ""
  puts $report ""
  puts $report "$library, load [dict get $sdc load] pF"
  dict for {clock latency} [dict get $latencies $library] {
    puts $report [format "  latency of %s: %.3f ns (%s)" $clock {*}$latency]
  }
  puts $report [format "  %-22s %-4s %-9s %8s %8s %8s %8s %8s %8s  %s" Port Dir Clock Budget Setup Margin Budget Hold Margin Note]
  foreach name [lsort -dictionary [dict keys $pins]] {
    set pin_data [dict get $pins $name]
    set direction [dict get $pin_data direction]
    if {$direction ni {input output} || [clock_of_pin $name] ne ""} {
      continue
    }
    set max_budget [budget $name $direction max]
    set min_budget [budget $name $direction min]
    set note {}
    set row [list $name [string range $direction 0 2]]
    if {$direction eq "input"} {
      set setup [arc_value $pin_data setup_rising max 0]
      set hold [arc_value $pin_data hold_rising max 0]
    } else {
      set setup [arc_value $pin_data rising_edge max [dict get $sdc load]]
      set hold [arc_value $pin_data rising_edge min [dict get $sdc load]]
    }
    set clock [lindex [concat $max_budget $min_budget] 0]
    lappend row [expr {$clock eq "" ? "-" : $clock}]
    if {[named_by $name [dict get $sdc cases]]} {
      lappend note "held by case analysis"
    }
    if {[dict exists $sdc max_delay $name] || [named_by $name [dict keys [dict get $sdc max_delay]]]} {
      lappend note "bounded by set_max_delay"
    }

    # Compare setup, or the latest clock to output
    set setup_margin ""
    if {[named_by $name [dict get $sdc false_setup]]} {
      lappend note "setup false path"
    } elseif {$max_budget ne "" && $setup ne ""} {
      lassign $max_budget clock delay reference
      set period [dict get $sdc clocks $clock period]
      set uncertainty [expr {[dict exists $sdc uncertainty $clock -setup] ? [dict get $sdc uncertainty $clock -setup] : 0.0}]
      set latency [expr {$reference ? [lindex [dict get $latencies $library $clock] 0] : 0.0}]
      if {$direction eq "input"} {
        set setup_margin [expr {$period - $uncertainty - $delay - $latency - $setup}]
      } else {
        set setup_margin [expr {$period - $uncertainty + $latency - $delay - $setup}]
      }
    } elseif {$max_budget ne ""} {
      lappend note "budget but no [expr {$direction eq "input" ? "setup" : "clock to output"} ] arc"
    } elseif {$setup ne ""} {
      lappend note "arc but no max budget"
    }

    # Compare hold, or the earliest clock to output
    set hold_margin ""
    if {[named_by $name [dict get $sdc false_hold]]} {
      lappend note "hold false path"
    } elseif {$min_budget ne "" && $hold ne ""} {
      lassign $min_budget clock delay reference
      set uncertainty [expr {[dict exists $sdc uncertainty $clock -hold] ? [dict get $sdc uncertainty $clock -hold] : 0.0}]
      set latency [expr {$reference ? [lindex [dict get $latencies $library $clock] 0] : 0.0}]
      if {$direction eq "input"} {
        set hold_margin [expr {$latency + $delay - $hold - $uncertainty}]
      } else {
        set hold_margin [expr {$hold - $latency + $delay - $uncertainty}]
      }
    } elseif {$min_budget ne "" && $direction eq "input"} {
      lappend note "budget but no hold arc"
    } elseif {$hold ne "" && $direction eq "input"} {
      lappend note "arc but no min budget"
    }
    if {$max_budget eq "" && $min_budget eq "" && $setup eq "" && $hold eq ""} {
      lappend note "no arc and no budget"
    }

    # Record the row and its misses
    foreach {value margin kind} [list $setup $setup_margin setup $hold $hold_margin hold] {
      set budget_value [expr {$kind eq "setup" ? [lindex $max_budget 1] : [lindex $min_budget 1]}]
      lappend row [shown $budget_value] [shown $value] [shown $margin]
      if {$margin ne ""} {
        set worst_name worst_$kind
        if {[set $worst_name] eq "" || $margin < [lindex [set $worst_name] 0]} {
          set $worst_name [list $margin $name]
        }
        if {$margin < 0} {
          lappend misses [format "%s %s %.3f ns at %s" $name $kind $margin $library]
        }
      }
    }
    if {[llength $note]} {
      lappend differences "$name: [join $note {, }]"
    }
    puts $report [format "  %-22s %-4s %-9s %8s %8s %8s %8s %8s %8s  %s" {*}$row [join $note {, }]]
  }
  puts [format "views timing: %s, worst setup margin %s, worst hold margin %s" $library \
    [expr {$worst_setup eq "" ? "none" : [format "%.3f ns (%s)" {*}$worst_setup]}] \
    [expr {$worst_hold eq "" ? "none" : [format "%.3f ns (%s)" {*}$worst_hold]}]]
}
close $report
puts "views timing: report in [dict get $arguments report]"

# List the differences between the views and the SDC once for all views
set differences [lsort -unique $differences]
foreach difference [lrange $differences 0 19] {
  puts "  difference: $difference"
}
if {[llength $differences] > 20} {
  puts "  and [expr {[llength $differences] - 20}] more differences in the report"
}

# Verdict
judge timing [expr {![llength $misses]}] "[llength $misses] port margins below 0[expr {[llength $misses] ? ": [lrange $misses 0 4]" : ""}]"
if {[llength $failures]} {
  puts "VIEWS TIMING FAIL: [lsort -unique $failures]"
  exit 1
}
puts "VIEWS TIMING PASS: every budgeted arc of [llength $views] views within its port budget,\
 [llength $differences] ports with a difference written down"
