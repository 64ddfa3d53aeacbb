# Flow checks on bad inputs

# Expect a check to stop the flow on a damaged copy of the placed partition
proc expect_failure {name script} {
  puts "flow check case $name: running"
  if {[catch {uplevel 1 $script} message]} {
    puts "flow check case $name: failed as expected ($message)"
  } else {
    puts "flow check case $name: passed, which it must not"
    exit 1
  }
}

source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set cases $::env(FLOW_ROOT)/tests/cases
read_db $::env(RESULTS_DIR)/3_place.odb

# Name a port that the partition does not have
expect_failure names {
  read_constraints $cases/flow_checks_bad_names.sdc
}

# Leave every port without a delay
expect_failure constrained {
  read_constraints $cases/flow_checks_clocks_only.sdc
  check_constrained clocks_only
}

# Turn one macro by 90 degrees
set block [ord::get_db_block]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R90
expect_failure macros {
  check_macros
}
$macro setOrient R0
$macro setPlacementStatus $status

# Cut one cell's supply pin from its net
set cut 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {!$cut && [$iterm getSigType] eq "POWER"} {
      $iterm disconnect
      set cut 1
    }
  }
}
expect_failure supplies {
  check_supplies
}

# Take one cell's signal input off its net
set cut 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {!$cut && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      set cut 1
    }
  }
}
expect_failure inputs {
  check_inputs
}

puts "flow check cases: every check failed on its bad input"
