# Parasitics by corner

# Scale the capacitance of each corner as sign-off does
# Sign-off extracts with the kit's nominal rules and takes 1.12 times their capacitance at the slow corner and 0.88
# times at the fast one. The flow read up to 0.82 ns more setup slack than sign-off while it timed both corners on the
# nominal figures (runs/top-r18.rst), so every estimate and extraction here is scaled alike.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Set each via layer to the technology LEF's resistance a cut, in the database and in the estimates
# The platform's RC settings give 2 ohm a cut and write it into the database, where extraction reads it too. The LEF and
# sign-off give 20 (22 for Cont, 4 and 2.2 for the top vias).
proc set_via_resistance {} {
  set input [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set found {}
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+)$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;$} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.]+)\s*;$} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $input
  if {![dict exists $found Via1]} {
    error "no via resistance found in $::env(TECH_LEF)"
  }
  dict for {layer ohms} $found {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    foreach name [sta::scenes] {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $name
    }
  }
}

# Wire RC settings of an RC file, as {command resistance capacitance} for each wire line
proc read_wire_rc {file} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set settings {}
  foreach line $lines {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -(?:signal|clock)) -resistance (\S+) -capacitance (\S+)\s*$} \
        $line -> command resistance capacitance]} {
      lappend settings [list $command $resistance $capacitance]
    } elseif {[regexp {^\s*set_layer_rc -via} $line]} {
      continue
    } elseif {[regexp {^\s*[^#\s]} $line]} {
      error "unread line in the RC settings of $file: $line"
    }
  }
  return $settings
}

# Set the estimated wire RC of each loaded corner, and the vias from the LEF
# Where a level sets LAYER_RC to fitted, the routing layers take the figures fitted to the extraction of a routed top
# (layer_rc.tcl), and the rest the platform's. The platform gives Metal5 0.086 fF/um, where the extraction of top-r23
# gave 0.205 and that of cscan-r9 0.200, so the repairs at global route see the top's longest nets, most of them on
# Metal5, at 40% of their load. With the fitted figures the top's global route ended at -4.46 ns on its estimate, since
# its repairs moved the write buffer's bus onto detours of over 1 pF, so both levels keep the platform's figures for
# now (runs/top-r24.rst).
proc set_corner_rc {} {
  set settings [dict create]
  foreach setting [read_wire_rc $::env(PLATFORM_DIR)/setRC.tcl] {
    dict set settings [lindex $setting 0] [lrange $setting 1 2]
  }
  set fitted 0
  if {$::env(LAYER_RC) eq "fitted"} {
    foreach setting [read_wire_rc $::env(FLOW_ROOT)/flow/common/layer_rc.tcl] {
      if {![dict exists $settings [lindex $setting 0]]} {
        error "the fitted RC names a layer that the platform's RC file does not: [lindex $setting 0]"
      }
      dict set settings [lindex $setting 0] [lrange $setting 1 2]
      incr fitted
    }
    if {$fitted < 4} {
      error "found only $fitted fitted layer RC settings in layer_rc.tcl"
    }
  } elseif {$::env(LAYER_RC) ne "platform"} {
    error "LAYER_RC is $::env(LAYER_RC), neither platform nor fitted"
  }
  if {[dict size $settings] < 2} {
    error "found only [dict size $settings] wire RC settings in the platform's RC file"
  }
  foreach name [sta::scenes] {
    set scale [dict get $::capacitance_scale $name]
    dict for {command values} $settings {
      lassign $values resistance capacitance
      {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $name
    }
  }
  set_via_resistance
  puts "parasitics: wire capacitance scaled by corner ([join [lmap name [sta::scenes] {
    format "%s %.2f" $name [dict get $::capacitance_scale $name]}] {, }]), $fitted routing layers fitted to\
    extraction, vias at the LEF's resistance"
}

# Write a nominal SPEF as one SPEF for each corner, with its capacitance scaled
proc write_corner_spefs {nominal prefix} {
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$nominal has no *C_UNIT 1 PF line to scale"
  }
  dict for {corner scale} $::capacitance_scale {
    set output [open ${prefix}_$corner.spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $output
  }
}

# Read each loaded corner's SPEF
proc read_corner_spefs {prefix} {
  foreach name [sta::scenes] {
    read_spef -corner $name ${prefix}_$name.spef
  }
}
