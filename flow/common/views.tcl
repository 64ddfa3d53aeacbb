# Views of the partition for the top
set corner $::env(VIEW_CORNER)
set suffix [dict get [string map {: " "} $::env(VIEW_CORNERS)] $corner]
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Read one corner
# Each corner has a session of its own, since with several loaded every view gets the slow clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the flow constraints without their port drivers
# write_timing_model would count the driving cell into every arc of the view.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

# Write the timing view at placement, with ideal clocks
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$suffix $views/$::env(DESIGN_NAME)_$suffix.lib

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
