# Flow constraints of the C-scan partition

# Time the functional budgets with test_mode and scan_en free, so that shift paths get hold repair too
set clk_period 8.695
set constraints [file join [file dirname [info script]] cscan]
foreach part {clocks boundary samples register_port line_stream scan} {
    source $constraints/$part.sdc
}
