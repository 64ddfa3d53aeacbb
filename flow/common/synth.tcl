# Synthesis
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep hardened partitions as black boxes
# This is done here and not in the front end, whose black boxes can carry parameters that the netlist readers reject.
foreach module [env_var_or_empty SYNTH_PARTITIONS] {
  foreach copy [tee -q -s result.string select -list-mod "${module}\$*"] {
    blackbox $copy
    chtype -set $module t:$copy
    yosys rename $copy $module
  }
}

# Elaborate and flatten
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map

# Drop what has no cell
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate register enables
# The test enable is tied low here and driven by scan_en once the scan chains are stitched.
clockgate -pos $::env(CLOCK_GATE) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Name each inserted clock gate after the first register that it clocks
# Sign-off names the destinations of a crossing, and a clock gate's enable can be one, so its name must not
# change with every new netlist.
set gates {}
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE)] {
  if {![string match {*/$auto$clockgate*} $gate]} {
    continue
  }
  set flops [lsort [tee -q -s result.string select -list $gate "%co:+$::env(CLOCK_GATE)\[GCLK\]" %co2 t:\$_*FF* %i]]
  if {![llength $flops]} {
    error "clock gate $gate clocks no register"
  }
  lappend gates [list [lindex [split [lindex $flops 0] /] end] [lindex [split $gate /] end]]
}
yosys cd $::env(DESIGN_NAME)
set taken {}
foreach entry [lsort -index 0 $gates] {
  lassign $entry flop gate
  regexp {^[^\[$]*} $flop register
  set name ${register}_clock_gate
  for {set count 1} {[dict exists $taken $name]} {incr count} {
    set name ${register}_clock_gate_$count
  }
  dict set taken $name 1
  yosys rename $gate $name
}
yosys cd ..

# Map flops to the one that has a scan twin
set flop_args {}
foreach cell $::env(SYNTH_FLOP_DONT_USE) {
  lappend flop_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$flop_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
