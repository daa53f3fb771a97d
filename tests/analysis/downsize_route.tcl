source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PDV_FLOW_DIR)/stage_report.tcl

# the probe's database: moved cells sit at their old origins with their old wires
load_design 6_probe.odb 6_final.sdc
set block [ord::get_db_block]
set start [clock milliseconds]

proc say {message} {
    puts "downsize-route: $message"
}

set source [open $::env(PDV_PROBE_MOVED)]
set names [split [string trim [read $source]] \n]
close $source
if {![llength $names]} {
    error "downsize route: no moved cell in $::env(PDV_PROBE_MOVED)"
}

remove_fillers
check_placement

# every net of a moved cell is routed again, whole
source $::env(PDV_FLOW_DIR)/route_prepare.tcl
global_route -start_incremental
set nets [dict create]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "downsize route: no cell $name in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
say "[llength $names] moved cells, [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/downsize_congestion.rpt
say [format "global route done, %.1f min" [expr {([clock milliseconds] - $start) / 60000.0}]]

set drc $::env(REPORTS_DIR)/downsize_drc.rpt
detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/downsize_maze.log -verbose 1
set violations 0
if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
say [format "detailed route: %d violations, %.1f min" $violations [expr {([clock milliseconds] - $start) / 60000.0}]]

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_routed_probe.odb

# extracted in a session of its own, as the ECO stage does
set spef $::env(RESULTS_DIR)/6_routed_probe.spef
set script $::env(RESULTS_DIR)/downsize_extract.tcl
set out [open $script w]
puts $out "read_db $::env(RESULTS_DIR)/6_routed_probe.odb"
puts $out "define_process_corner -ext_model_index 0 X"
puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $out "write_spef $spef"
close $out
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
if {![file exists $spef]} {
    error "downsize route: extraction wrote no $spef"
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
say [format "extracted: setup WNS at slow %.1f ps, hold WNS at slow %.1f and fast %.1f ps, %.1f min" \
    [lindex [scene_slack slow max] 0] [lindex [scene_slack slow min] 0] [lindex [scene_slack fast min] 0] \
    [expr {([clock milliseconds] - $start) / 60000.0}]]
set_case_analysis 0 [get_ports scan_en]
say [format "extracted, scan_en at 0: setup WNS at slow %.1f ps, hold WNS at slow %.1f and fast %.1f ps" \
    [lindex [scene_slack slow max] 0] [lindex [scene_slack slow min] 0] [lindex [scene_slack fast min] 0]]
if {$violations} {
    error "downsize route: detailed routing left $violations violations ($drc)"
}
