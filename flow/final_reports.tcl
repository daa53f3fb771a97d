source [file join [file dirname [info script]] stage_report.tcl]

# The flow reads the SPEF once, which leaves the fast corner on the slow corner's view of it.
# ASAP7 has a single extraction set, so the same file serves both corners.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
pdv_stage_report [ord::get_db_block] $::env(REPORTS_DIR)/6_pdv_final.rpt final
