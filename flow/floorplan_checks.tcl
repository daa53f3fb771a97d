source [file join [file dirname [info script]] stage_checks.tcl]

check_macros
check_supplies
check_endpoints
check_constraints $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb
