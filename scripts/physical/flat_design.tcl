# Flat design of both levels

# Kit views of each corner, cells and SRAMs
set kit_views {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}

# Value of a setting from the environment, which the driver fills
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

# Fail on a file that is not there
proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  return $path
}

# Run a command and fail on a name that matches nothing, which would leave a constraint or parasitic out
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

# Read the corner's cell Liberty and that of every SRAM that the netlists instantiate
proc read_corner_libraries {corner netlists} {
  set views [dict get $::kit_views $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty [need_file $kit/sg13g2_stdcell/lib/[dict get $views cells].lib]
  set macros {}
  foreach netlist $netlists {
    set text [read [open [need_file $netlist]]]
    lappend macros {*}[regexp -all -inline {\mRM_IHPSG13_\w+} $text]
  }
  foreach macro [lsort -unique $macros] {
    puts "flat design: $macro at $corner"
    read_liberty [need_file $kit/sg13g2_sram/lib/${macro}_[dict get $views sram].lib]
  }
}

# Link the top with u_cscan as the partition's netlist
# No Liberty view of the partition is read, so the link can only take its netlist.
proc link_flat {top_netlist partition_netlist} {
  read_verilog [need_file $top_netlist]
  read_verilog [need_file $partition_netlist]
  link_design jojoba_dsc
  set partition [get_cells u_cscan]
  if {![get_property $partition is_hierarchical]} {
    error "u_cscan is linked as a leaf cell, not as the partition's netlist"
  }
  set inside [llength [get_cells u_cscan/*]]
  puts "flat design: [sta::network_leaf_instance_count] leaf instances, $inside of them in u_cscan"

  # Fail on a net with two drivers, which a net named after a port that it does not reach gives in a written netlist
  set shorted {}
  foreach net [get_nets -hierarchical *] {
    set drivers 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      incr drivers [[$pins next] is_driver]
    }
    $pins finish
    if {$drivers > 1} {
      lappend shorted [get_full_name $net]
    }
  }
  if {[llength $shorted]} {
    error "[llength $shorted] nets have more than one driver: [lrange $shorted 0 4]"
  }
}

# Read a level's SPEF, whose hierarchy divider may differ from the netlist's
proc read_parasitics {spef {path ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [need_file $spef]] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    run_checked $spef {read_spef $spef}
  } else {
    run_checked $spef {read_spef -path $path $spef}
  }
  sta::set_path_divider /
}

# SDC files of a mode, as the top's sign-off configuration lists them
proc mode_constraints {root mode} {
  set configuration [read [open [need_file $root/signoff/jojoba_dsc.toml]]]
  set pattern "\\\[\\\[mode\\\]\\\]\\s*name\\s*=\\s*\"$mode\"\\s*sdc\\s*=\\s*\\\[(\[^\]\]*)\\\]"
  if {![regexp $pattern $configuration -> list]} {
    error "mode $mode is not in signoff/jojoba_dsc.toml"
  }
  lmap file [regexp -all -inline {"[^"]+"} $list] {need_file $root/[string trim $file \"]}
}

# Read a mode's constraints, with the clock tree taken as built when parasitics are read
# The sdc.tcl that the SDC sources then propagates the clocks and counts port budgets from the registers' mean
# clock arrival.
proc read_mode {root mode tree_built {extra ""}} {
  set ::clock_tree_built $tree_built
  foreach file [concat [mode_constraints $root $mode] $extra] {
    puts "flat design: reading [file tail [file dirname $file]]/[file tail $file]"
    run_checked $file {read_sdc $file}
  }
}

# Load the corner, both netlists, both SPEFs and the mode, as the settings name them
# With TOP_SPEF set to none the clocks stay ideal, which serves only before the final layout exists. The word CORNER in
# a SPEF's name stands for the corner, since each corner has its own scaled SPEF.
proc load_flat_design {} {
  set root [setting PHYSICAL_ROOT]
  set corner [setting CORNER]
  set mode [setting MODE]
  set top_netlist [setting TOP_NETLIST]
  set partition_netlist [setting PARTITION_NETLIST]
  set top_spef [string map [list CORNER $corner] [setting TOP_SPEF]]
  set partition_spef [string map [list CORNER $corner] [setting PARTITION_SPEF]]

  read_corner_libraries $corner [list $top_netlist $partition_netlist]
  link_flat $top_netlist $partition_netlist

  set parasitics [expr {$top_spef ne "none"}]
  if {$parasitics} {
    read_parasitics $top_spef
    read_parasitics $partition_spef u_cscan
  } else {
    puts "flat design: no parasitics, ideal clocks"
  }
  set extra [setting EXTRA_SDC none]
  read_mode $root $mode $parasitics [expr {$extra eq "none" ? "" : [need_file $extra]}]

  # Read the parasitics again, since a load set by the SDC after them is timed wrongly until then
  if {$parasitics} {
    read_parasitics $top_spef
    read_parasitics $partition_spef u_cscan
  }
  return $parasitics
}
