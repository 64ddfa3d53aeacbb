# Power grid of the partition

# Connect cells and macros to the switched supply
add_global_connection -net VDD_CS -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CS -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_CS -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_CS -ground VSS

# Cell rails under TopMetal1 straps, which are the partition's supply pins
# The top joins them from TopMetal2, so the partition needs no layer above TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 14.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps, joined up to TopMetal1
# Three pairs over each 64.36 um macro leave most Metal5 tracks free for signals.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
