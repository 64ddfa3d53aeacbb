# Power intent against the final netlists and layouts
set failures {}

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

# Stop with a failed verdict when an input can't be read
proc stop {message} {
  puts "UPF CHECK FAIL: $message"
  exit 1
}

# Read the test case: extra UPF lines, clamps to bypass, cells to move and the items it must break
set extra_upf {}
set bypass {}
set moves {}
if {$::env(CASE) ne "none"} {
  puts "upf check: applying $::env(CASE)"
  set input [open $::env(CASE)]
  foreach line [split [read $input] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch [lindex $words 0] {
      upf {lappend extra_upf [string range $line 4 end]}
      bypass {lappend bypass [lindex $words 1]}
      move {lappend moves [lrange $words 1 3]}
      expect {set expected_failures [lrange $words 1 end]}
      default {stop "the case line \"$line\" is none of upf, bypass, move or expect"}
    }
  }
  close $input
}

# Record the UPF's commands in an interpreter of their own
# Only the commands that this file uses are known, and any other stops the check rather than being skipped.
set upf [dict create top "" domains {} supplies {} isolation {} controls {}]
proc options {arguments} {
  set result [dict create]
  set key ""
  foreach word $arguments {
    if {[string match -* $word] && ![string is double $word]} {
      set key $word
      dict set result $key 1
    } elseif {$key ne ""} {
      dict set result $key $word
      set key ""
    } else {
      dict lappend result positional $word
    }
  }
  return $result
}
proc upf_set_design_top {name} {
  dict set ::upf top $name
}
proc upf_create_power_domain {name args} {
  set given [options $args]
  dict set ::upf domains $name [dict create elements [expr {[dict exists $given -elements] ? [dict get $given -elements] : {}}] \
    scope [dict exists $given -include_scope]]
}
proc upf_set_domain_supply_net {domain args} {
  set given [options $args]
  if {![dict exists $::upf domains $domain]} {
    stop "UPF: set_domain_supply_net names the unknown domain $domain"
  }
  dict set ::upf supplies $domain [list [dict get $given -primary_power_net] [dict get $given -primary_ground_net]]
}
proc upf_set_isolation {name args} {
  set given [options $args]
  foreach key {-domain -isolation_power_net -isolation_ground_net -clamp_value -elements} {
    if {![dict exists $given $key]} {
      stop "UPF: set_isolation $name has no $key"
    }
  }
  dict set ::upf isolation $name $given
}
proc upf_set_isolation_control {name args} {
  set given [options $args]
  dict set ::upf controls $name [list [dict get $given -isolation_signal] [dict get $given -isolation_sense]]
}
proc upf_ignore {args} {}
set reader [interp create -safe]
foreach command {set_design_top create_power_domain set_domain_supply_net set_isolation set_isolation_control} {
  interp alias $reader $command {} upf_$command
}
foreach command {create_supply_port create_supply_net connect_supply_net add_port_state create_pst add_pst_state} {
  interp alias $reader $command {} upf_ignore
}
interp eval $reader {catch {rename unknown {}}}
if {![file readable $::env(UPF)]} {
  stop "$::env(UPF) is missing"
}
set input [open $::env(UPF)]
set text [read $input]
close $input
if {[catch {interp eval $reader [join [concat [list $text] $extra_upf] \n]} message]} {
  stop "UPF: $message"
}
puts "upf check: $::env(UPF), [dict size [dict get $upf domains]] domains, [dict size [dict get $upf isolation]] isolation\
 strategies"

# Split a structural netlist into its module, ports and instances
# Instance pins map to their nets, most significant bit first. An assign counts as a buffer from its right side.
proc read_netlist {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set input [open $path]
  set text [read $input]
  close $input
  set netlist [dict create module "" ports {} instances {} assigns {}]
  set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|[0-9]+'[bhdBHD][0-9a-fA-FxXzZ_]+|[0-9]+|\S}
  foreach statement [split [regsub -all {//[^\n]*} $text ""] ";"] {
    set tokens [lmap token [regexp -all -inline $token_pattern $statement] {
      expr {[string index $token 0] eq "\\" ? [string range $token 1 end] : $token}
    }]
    if {![llength $tokens]} {
      continue
    }
    if {[lindex $tokens 0] eq "endmodule"} {
      set tokens [lrange $tokens 1 end]
      if {![llength $tokens]} {
        continue
      }
    }
    set head [lindex $tokens 0]
    switch -- $head {
      module {
        dict set netlist module [lindex $tokens 1]
      }
      input - output - inout {
        set msb ""
        set lsb ""
        set names [lrange $tokens 1 end]
        if {[lindex $names 0] eq "\["} {
          set msb [lindex $names 1]
          set lsb [lindex $names 3]
          set names [lrange $names 5 end]
        }
        foreach name $names {
          if {$name ne ","} {
            dict set netlist ports $name [list $head $msb $lsb]
          }
        }
      }
      wire {}
      assign {
        if {[lindex $tokens 2] ne "=" || [llength $tokens] != 4} {
          stop "$path: unparsed assign \"[string trim $statement]\""
        }
        dict lappend netlist assigns [list [lindex $tokens 1] [lindex $tokens 3]]
      }
      default {
        if {[lindex $tokens 2] ne "("} {
          stop "$path: unparsed statement \"[string range [string trim $statement] 0 80]\""
        }
        set pins [dict create]
        set index 3
        set count [llength $tokens]
        while {$index < $count} {
          if {[lindex $tokens $index] eq "." && [lindex $tokens [expr {$index + 2}]] eq "("} {
            set pin [lindex $tokens [expr {$index + 1}]]
            set nets {}
            set depth 0
            incr index 2
            while {$index < $count} {
              set token [lindex $tokens $index]
              if {$token eq "("} {
                incr depth
              } elseif {$token eq ")"} {
                incr depth -1
                if {$depth == 0} {
                  break
                }
              } elseif {$token ni {"{" "}" ,}} {
                lappend nets $token
              }
              incr index
            }
            dict set pins $pin $nets
          }
          incr index
        }
        dict set netlist instances [lindex $tokens 1] [list $head $pins]
      }
    }
  }
  if {[dict get $netlist module] eq ""} {
    stop "$path holds no module"
  }
  return $netlist
}

# Read both netlists
set started [clock seconds]
set top_netlist [read_netlist $::env(TOP_NETLIST)]
set partition_netlist [read_netlist $::env(PARTITION_NETLIST)]
puts "upf check: $::env(TOP_NETLIST) holds [dict get $top_netlist module] with [dict size [dict get $top_netlist instances]]\
 instances, $::env(PARTITION_NETLIST) holds [dict get $partition_netlist module], read in\
 [expr {[clock seconds] - $started}] s"

# Load both layouts, the top as the session's design
if {![file readable $::env(TOP_ODB)] || ![file readable $::env(PARTITION_ODB)]} {
  stop "$::env(TOP_ODB) or $::env(PARTITION_ODB) is missing"
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(PARTITION_ODB)
set partition_block [[$partition_db getChip] getBlock]

# Instance of the layout by its netlist name
proc layout_inst {name} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]
}

# Direction of a cell's pin or bus, from the layout's masters
proc direction {cell pin} {
  global directions
  if {![info exists directions($cell,$pin)]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      stop "the layout has no master $cell"
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      set mterm [$master findMTerm "$pin\[0\]"]
    }
    if {$mterm eq "NULL"} {
      stop "master $cell has no pin $pin"
    }
    set directions($cell,$pin) [$mterm getIoType]
  }
  return $directions($cell,$pin)
}

# Apply the case's bypassed clamps: the gate becomes a buffer from its first input
foreach name $bypass {
  if {![dict exists $top_netlist instances $name]} {
    stop "the case bypasses $name, which the top netlist does not hold"
  }
  lassign [dict get $top_netlist instances $name] cell pins
  dict set top_netlist instances $name [list sg13g2_buf_1 [dict create A [dict get $pins A] X [dict get $pins X]]]
  puts "upf check case: $name ($cell) replaced by a buffer"
}

# Apply the case's moved cells
foreach move $moves {
  lassign $move name x y
  set inst [layout_inst $name]
  if {$inst eq "NULL"} {
    stop "the case moves $name, which the top layout does not hold"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts "upf check case: $name moved to ($x, $y)"
}

# Bits of a port, most significant first, as {name index}
proc port_bits {name msb lsb} {
  if {$msb eq ""} {
    return [list [list $name 0]]
  }
  set bits {}
  for {set bit [expr {max($msb, $lsb)}]} {$bit >= min($msb, $lsb)} {incr bit -1} {
    lappend bits [list "$name\[$bit\]" [expr {max($msb, $lsb) - $bit}]]
  }
  return $bits
}

# Find the drivers and loads of every net of the top
array set drivers {}
array set loads {}
dict for {name port} [dict get $top_netlist ports] {
  lassign $port kind msb lsb
  foreach bit [lmap pair [port_bits $name $msb $lsb] {lindex $pair 0}] {
    if {$kind eq "input"} {
      set drivers($bit) [list port $bit]
    } else {
      lappend loads($bit) [list port $bit]
    }
  }
}
dict for {name instance} [dict get $top_netlist instances] {
  lassign $instance cell pins
  dict for {pin nets} $pins {
    set way [direction $cell $pin]
    foreach net $nets {
      if {[regexp {^[0-9]} $net]} {
        continue
      }
      if {$way eq "OUTPUT"} {
        set drivers($net) [list $name $pin]
      } elseif {$way eq "INPUT"} {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}
foreach assign [dict get $top_netlist assigns] {
  lassign $assign left right
  set drivers($left) [list assign $right]
  lappend loads($right) [list assign $left]
}

# Cell of an instance, as the netlist has it
proc cell_of {name} {
  lindex [dict get $::top_netlist instances $name] 0
}

# Net on one pin of an instance
proc pin_net {name pin} {
  lindex [dict get [lindex [dict get $::top_netlist instances $name] 1] $pin] 0
}

# Match the domains to the top's own scope and to the partition instance
set partition_module [dict get $partition_netlist module]
set top_domain ""
set partition_domain ""
dict for {domain settings} [dict get $upf domains] {
  if {[dict get $settings scope]} {
    set top_domain $domain
  } elseif {[llength [dict get $settings elements]] == 1} {
    set partition_domain $domain
    set partition_name [lindex [dict get $settings elements] 0]
  }
}
judge domains [expr {[dict get $upf top] eq [dict get $top_netlist module]}] \
  "design top [dict get $upf top], netlist top [dict get $top_netlist module]"
set partition_cell [expr {$partition_domain ne "" && [dict exists $top_netlist instances $partition_name] ? \
  [cell_of $partition_name] : "none"}]
judge domains [expr {[dict size [dict get $upf domains]] == 2 && $top_domain ne "" && $partition_cell eq $partition_module}] \
  "[dict size [dict get $upf domains]] domains, $top_domain with the top's scope,\
 $partition_domain on [expr {$partition_domain eq "" ? "nothing" : $partition_name}] of cell $partition_cell,\
 partition netlist $partition_module"
if {$partition_cell ne $partition_module} {
  stop "the UPF's switched domain is not the partition instance, so nothing more can be checked"
}
set partition_inst [layout_inst $partition_name]
if {$partition_inst eq "NULL"} {
  stop "the top layout has no instance $partition_name"
}

# Hold the power pins of both layouts to the domains' supply nets
foreach domain [list $top_domain $partition_domain] {
  if {![dict exists $upf supplies $domain]} {
    stop "the UPF gives $domain no primary supplies"
  }
}
lassign [dict get $upf supplies $top_domain] always_power always_ground
lassign [dict get $upf supplies $partition_domain] switched_power switched_ground

# Supply nets on the power and ground pins of the instances of a block, as {type net count}
proc supply_pins {block {skip ""}} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $skip} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        dict incr found [list $type [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]]
      }
    }
  }
  return $found
}
set top_supplies [supply_pins $block [$partition_inst getName]]
judge supplies [expr {[lsort [dict keys $top_supplies]] eq [lsort [list [list POWER $always_power] [list GROUND $always_ground]]]}] \
  "the top's cells take $top_supplies, $top_domain wants $always_power and $always_ground"
set partition_pins [dict create]
foreach iterm [$partition_inst getITerms] {
  set type [[$iterm getMTerm] getSigType]
  if {$type in {POWER GROUND}} {
    set net [$iterm getNet]
    dict set partition_pins [[$iterm getMTerm] getName] [list $type [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]]
  }
}
judge supplies [expr {[lsort [dict values $partition_pins]] eq [lsort [list [list POWER $switched_power] [list GROUND $switched_ground]]]}] \
  "$partition_name's supply pins $partition_pins, $partition_domain wants $switched_power and $switched_ground"
set inside_supplies [supply_pins $partition_block]
judge supplies [expr {[lsort [dict keys $inside_supplies]] eq [lsort [list [list POWER $switched_power] [list GROUND $switched_ground]]]}] \
  "the partition's own cells take $inside_supplies"

# Put every output bit of the partition in exactly one strategy, on the always-on supply, with a control
set outputs {}
dict for {name port} [dict get $partition_netlist ports] {
  lassign $port kind msb lsb
  if {$kind eq "output"} {
    foreach pair [port_bits $name $msb $lsb] {
      lappend outputs [list $name {*}$pair]
    }
  }
}
set covered [dict create]
set misnamed {}
dict for {strategy settings} [dict get $upf isolation] {
  foreach element [dict get $settings -elements] {
    lassign [split $element /] instance port
    if {$instance ne $partition_name || ![dict exists $partition_netlist ports $port] || \
      [lindex [dict get $partition_netlist ports $port] 0] ne "output"} {
      lappend misnamed $element
      continue
    }
    dict lappend covered $port $strategy
  }
  set power [dict get $settings -isolation_power_net]
  set ground [dict get $settings -isolation_ground_net]
  judge isolation [expr {[dict get $settings -domain] eq $partition_domain && $power eq $always_power \
    && $ground eq $always_ground && [dict exists $upf controls $strategy]}] \
    "$strategy on [dict get $settings -domain], clamps on $power and $ground, clamp value\
 [dict get $settings -clamp_value], control [expr {[dict exists $upf controls $strategy] ? \
      [dict get $upf controls $strategy] : "none"}]"
}
set uncovered {}
set doubled {}
foreach port [lsort -unique [lmap output $outputs {lindex $output 0}]] {
  if {![dict exists $covered $port]} {
    lappend uncovered $port
  } elseif {[llength [dict get $covered $port]] > 1} {
    lappend doubled $port
  }
}
judge isolation [expr {![llength $uncovered] && ![llength $doubled] && ![llength $misnamed]}] \
  "[llength $outputs] output bits of $partition_module, ports in no strategy [list $uncovered], in two\
 [list $doubled], elements that are no output [list $misnamed]"

# Trace a clamp's enable back through buffers and inverters to a named net: {net inversions}
proc enable_source {net} {
  set inversions 0
  while 1 {
    if {$net in $::control_nets || ![info exists ::drivers($net)]} {
      return [list $net $inversions]
    }
    lassign $::drivers($net) name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    if {$name eq "port"} {
      return [list $net $inversions]
    }
    set cell [cell_of $name]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      set through [pin_net $name A]
    } elseif {[regexp {^sg13g2_inv_} $cell]} {
      set through [pin_net $name A]
      incr inversions
    } else {
      return [list $net $inversions]
    }
    set net $through
  }
}

# Ports and registers in the logic cone that forms a net
proc cone_sources {net} {
  set sources {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![info exists ::drivers($net)]} {
      continue
    }
    dict set seen $net 1
    lassign $::drivers($net) name pin
    if {$name eq "port"} {
      lappend sources "port $pin"
      continue
    }
    if {$name eq "assign"} {
      lappend queue $pin
      continue
    }
    set master [[ord::get_db] findMaster [cell_of $name]]
    if {[$master isSequential]} {
      lappend sources "register [regsub {\$_.*$} $name {}]"
      continue
    }
    dict for {input nets} [lindex [dict get $::top_netlist instances $name] 1] {
      if {[direction [cell_of $name] $input] eq "INPUT"} {
        lappend queue {*}[lmap item $nets {expr {[regexp {^[0-9]} $item] ? [continue] : $item}}]
      }
    }
  }
  lsort -unique $sources
}

# Check that the first logic load of every partition output is an AND (clamp 0) or OR (clamp 1) gate on the
# always-on supply whose other input is the strategy's control, with its sense
# Antenna diodes on the same net draw no current from the partition and are allowed beside the clamp.
set control_nets [lsort -unique [lmap control [dict values [dict get $upf controls]] {lindex $control 0}]]
set bad_clamps {}
set wrong_enables {}
set clamp_names {}
set diodes 0
foreach output $outputs {
  lassign $output port label index
  set pins [lindex [dict get $top_netlist instances $partition_name] 1]
  if {![dict exists $covered $port]} {
    continue
  }
  if {![dict exists $pins $port]} {
    lappend bad_clamps "$label is not connected in the top"
    continue
  }
  set net [lindex [dict get $pins $port] $index]
  set strategy [lindex [dict get $covered $port] 0]
  set clamp_value [dict get $upf isolation $strategy -clamp_value]
  lassign [dict get $upf controls $strategy] control sense
  set logic {}
  foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
    lassign $load name pin
    if {$name ni {port assign} && [[[ord::get_db] findMaster [cell_of $name]] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      lappend logic $load
    }
  }
  if {[llength $logic] != 1 || [lindex $logic 0 0] in {port assign}} {
    lappend bad_clamps "$label reaches [llength $logic] loads [lrange $logic 0 2]"
    continue
  }
  lassign [lindex $logic 0] name pin
  set cell [cell_of $name]
  set gate [expr {$clamp_value == 0 ? "and2" : "or2"}]
  set inst [layout_inst $name]
  set power [expr {$inst eq "NULL" ? "none" : [[[$inst findITerm VDD] getNet] getName]}]
  if {![regexp "^sg13g2_${gate}_" $cell] || $pin ni {A B} || $power ne $always_power} {
    lappend bad_clamps "$label reaches $name ($cell pin $pin on $power), not an always-on $gate"
    continue
  }
  lappend clamp_names $name
  lassign [enable_source [pin_net $name [expr {$pin eq "A" ? "B" : "A"}]]] source inversions
  set closes_low [expr {$clamp_value == 0 ? $inversions % 2 == 0 : $inversions % 2 == 1}]
  set found_sense [expr {$closes_low ? "low" : "high"}]
  if {$source ne $control || $found_sense ne $sense} {
    lappend wrong_enables "$name closes on $source $found_sense, $strategy names $control $sense"
  }
}
judge clamps [expr {![llength $bad_clamps]}] \
  "[llength $clamp_names] clamps on [llength $outputs] output bits, [llength $bad_clamps] outputs reach another\
 load first[expr {[llength $bad_clamps] ? ": [lrange $bad_clamps 0 3]" : ""}]; $diodes antenna diodes beside them"
judge enables [expr {[llength $clamp_names] && ![llength $wrong_enables]}] \
  "[expr {[llength $clamp_names] - [llength $wrong_enables]}] of [llength $clamp_names] clamps close on the UPF's\
 control with its sense[expr {[llength $wrong_enables] ? ": [lrange $wrong_enables 0 3]" : ""}]"

# Trace each control back to power-good, and the line stream's also to the ring's CS_CTRL.isolate register, since
# the specification enables the clamps by power-good and that register
dict for {strategy control} [dict get $upf controls] {
  lassign $control net sense
  set sources [cone_sources $net]
  set wanted [list "port cs_pwr_good"]
  if {"$partition_name/cso_tvalid" in [dict get $upf isolation $strategy -elements]} {
    lappend wanted "register u_regs.cfg_isolate"
  }
  set missing [lmap source $wanted {expr {$source in $sources ? [continue] : $source}}]
  judge controls [expr {[llength $sources] && ![llength $missing]}] \
    "$net of $strategy is formed from [join $sources {, }][expr {[llength $missing] ? ", without [join $missing {, }]" : ""}]"
}

# Keep every instance of the top off the partition
set box [$partition_inst getBBox]
set inside {}
foreach inst [$block getInsts] {
  if {$inst eq $partition_inst} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
    lappend inside [$inst getName]
  }
}
judge region [expr {![llength $inside]}] [format "%d top instances overlap %s at (%.3f, %.3f) to (%.3f, %.3f)%s" \
  [llength $inside] $partition_name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
  [expr {[llength $inside] ? ": [string map {\\ {}} [lrange $inside 0 4]]" : ""}]]

# Verdict
# A test case names the items that it breaks, and its run still fails.
if {[info exists expected_failures]} {
  set outcome [expr {[lsort -unique $failures] eq [lsort $expected_failures] ? "as expected" : "NOT as expected"}]
  puts "upf check: the case breaks [lsort $expected_failures], which failed $outcome"
}
if {[llength $failures]} {
  puts "UPF CHECK FAIL: [lsort -unique $failures]"
  exit 1
}
puts "UPF CHECK PASS: [llength $clamp_names] clamps on every partition output, on the UPF's controls, none inside\
 the partition"
