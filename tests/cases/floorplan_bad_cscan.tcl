# Partition floorplan that breaks its targets

# Turn the table macro by 90 degrees, which the plan never allows
set table [[ord::get_db_block] findInst [lindex [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist *u_table*] 0]]
$table setPlacementStatus PLACED
$table setOrient R90

# Allow chains longer than the 500 flops of the scan plan
set ::env(SCAN_CHAIN_LENGTH) 600

set expected_failures {keepouts macros settings}
