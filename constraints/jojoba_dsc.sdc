# Flow constraints of jojoba_dsc

# Time the functional budgets with test_mode and scan_en free, so that shift paths get hold repair too
set clk_period 8.695
set constraints [file join [file dirname [info script]] jojoba_dsc]
foreach part {clocks boundary beam pixel cscan_stream ring scan asynchronous} {
    source $constraints/$part.sdc
}
