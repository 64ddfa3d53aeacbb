# Static IR drop of one level
set level $::env(LEVEL)
set out $::env(OUT)
set scale $::env(POWER_SCALE)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Both domains run at 1.2 V, the typical corner at which the workload's power is measured
set supply_volts 1.2

# Instances by their plain name, as the power report writes them
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Total power of a report in watts, with each row's instance and power passed to a command
proc read_power {file {command ""}} {
  set table [open $file]
  if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$file does not start with the power report's header"
  }
  set total 0.0
  set rows 0
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$file: unparsed line: $line"
    }
    lassign $fields name cell internal switching leakage watts
    if {$command ne ""} {
      {*}$command $name $watts
    }
    set total [expr {$total + $watts}]
    incr rows
  }
  close $table
  if {!$rows} {
    error "$file has no instance"
  }
  return $total
}

# Give an instance of the layout its power from the report
proc apply_power {name watts} {
  global instances scale
  if {![dict exists $instances $name]} {
    error "the power report names $name, which the layout does not have"
  }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] [expr {$watts * $scale}]
}

# Power of every instance at the judged multiple of the workload's
set total [read_power $::env(POWER) apply_power]
puts "ir drop: $level draws [format %.2f [expr {$total * 1e3}]] mW in the sustained workload,\
  analysed at $scale times that"

# Partition at the top: its own report gives its power, drawn through its supply pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cscan"} {
    set partition_power [read_power $::env(PARTITION_POWER)]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_power * $scale}]
    puts "ir drop: [$inst getName] draws [format %.2f [expr {$partition_power * 1e3}]] mW from its own report"
  }
}

# Die outline and macro outlines for the maps, in um
set summary [open $out/${level}_ir.txt w]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $summary [join [list OUTLINE {*}$outline] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    puts $summary [join [list MACRO [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
      {*}$corners] \t]
  }
}

# Set each supply net's voltage
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
    set_pdnsim_net_voltage -net [$net getName] -voltage [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
  }
}

# Analyse each supply net, fed at its supply block pins
foreach net $nets {
  set name [$net getName]
  set taps {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend taps [format "%s (%.0f, %.0f)" [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  if {![llength $taps]} {
    error "$name has no supply block pin to feed it"
  }
  puts "ir drop: $name fed at [llength $taps] block pins: [join $taps {, }]"
  sta::redirect_string_begin
  analyze_power_grid -net $name -voltage_file $out/${level}_$name.voltage.csv
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Total power\s*: (\S+) W} $report -> watts]} {
    error "analyze_power_grid gave no worst drop on $name"
  }
  puts $summary [join [list NET $name [llength $taps] $drop $watts $supply_volts] \t]
}
close $summary
