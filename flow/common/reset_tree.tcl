# Reset trees

# Loads of a net as located pins, in um
proc located_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $loads
}

# Buffer a net as a tree of clusters of at most a fanout, each buffer at the middle of its loads
# Repair of fanout alone strung the partition's reset through five single-strength buffers with up to 0.75 ns of slew,
# 3.8 ns in all, and missed recovery by 0.33 ns (runs/cscan-r6, sign-off).
proc build_reset_tree {net_name cell fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set level 0
  set buffers 0
  while {1} {
    set loads [located_loads $net]
    if {[llength $loads] <= $fanout} {
      break
    }
    incr level
    set count 0
    foreach group [split_by_location [lmap load $loads {list [lrange $load 0 1] {*}[lrange $load 2 3]}] $fanout] {
      set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]]] / [llength $group]}]
      set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]]] / [llength $group]}]
      set pins [lmap pin $group {
        lassign [lindex $pin 0] inst terminal
        get_pins "[$inst getName]/$terminal"
      }]
      set name reset_tree_${net_name}_${level}_$count
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _] -net_name [regsub -all {[^A-Za-z0-9_]} ${name}_net _]
      incr count
    }
    incr buffers $count
  }

  # Delay the tree at its root
  # A port's earliest arrival is the mean clock arrival and a synchroniser's is one clock-to-output after it, while
  # registers are clocked up to 0.77 ns after the mean. With a fast tree the removal checks of over a thousand pins sat
  # inside the hold margin, and hold repair spent a buffer on each of them until it stopped (RSZ-0060 in the
  # partition). Recovery has the rest of the cycle to spare.
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set stage 0
  foreach delay $::env(RESET_TREE_DELAY) {
    insert_buffer -buffer_cell $delay -net $net_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [regsub -all {[^A-Za-z0-9_]} reset_tree_${net_name}_delay_$stage _] \
      -net_name [regsub -all {[^A-Za-z0-9_]} reset_tree_${net_name}_delay_net_$stage _]
    incr stage
  }
  set delayed " behind $stage delay cells"
  puts "reset tree: $net_name buffered by $buffers $cell cells in $level levels$delayed"
}

# Tell whether an instance is a plain buffer that no port drives
proc inner_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  expr {$input ne "NULL" && ![llength [$input getBTerms]]}
}

# Remove the buffers that earlier repairs strung below the roots of the reset nets
# Timing-driven global placement already buffers every high-fanout net, so each reset arrives here as a chain of
# small trees that no longer shows its fanout.
proc strip_reset_buffers {} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        set resets 1
        break
      }
    }
    if {!$resets} {
      continue
    }
    set driver [net_driver $net]
    while {$driver ne "NULL" && [inner_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $net]
    }
    dict set roots [$net getName] 1
  }
  set buffers {}
  foreach root [dict keys $roots] {
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [inner_buffer $inst] && [$inst getName] ni $buffers} {
          lappend buffers [$inst getName]
          lappend queue [[$inst findITerm X] getNet]
        }
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "reset tree: [llength $buffers] buffers removed below [dict size $roots] reset roots"
}

# Build a tree on every net that drives more asynchronous reset pins than a fanout
proc build_reset_trees {cell fanout} {
  strip_reset_buffers
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > $fanout} {
      lappend names [$net getName]
    }
  }
  foreach name $names {
    build_reset_tree $name $cell $fanout
  }
}
