source [file join [file dirname [info script]] stage_checks.tcl]

check_macros
if {[catch {check_placement -verbose} message]} {
    fail_stage "placement is not legal: $message"
}
check_supplies
check_endpoints

source [file join [file dirname [info script]] place_reports.tcl]
