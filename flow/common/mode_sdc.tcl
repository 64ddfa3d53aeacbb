# Constraints of one mode for hand-off
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set mode $::env(MODE)
read_db $::env(RESULTS_DIR)/final.odb
file mkdir $::env(RESULTS_DIR)/views

# Find the mode's SDC files in the sign-off configuration
set configuration [read [open $::env(FLOW_ROOT)/signoff/$::env(DESIGN_NAME).toml]]
if {![regexp "\\\[\\\[mode\\\]\\\]\\s*name\\s*=\\s*\"$mode\"\\s*sdc\\s*=\\s*\\\[(\[^\]\]*)\\\]" $configuration -> list]} {
  error "mode $mode is not in signoff/$::env(DESIGN_NAME).toml"
}
set files [lmap file [regexp -all -inline {"[^"]+"} $list] {file join $::env(FLOW_ROOT) [string trim $file \"]}]

# Read the mode against the built tree and write it out resolved
# The written file stands alone: port budgets that count from the mean clock arrival come out as delays against a
# reference pin, with no script of the project's behind them.
set ::clock_tree_built 1
read_constraints $files
write_sdc -no_timestamp -digits 4 $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_$mode.sdc
puts "mode sdc: $mode written from [llength $files] files"
