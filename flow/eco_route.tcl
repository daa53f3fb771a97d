set ::eco_flow_dir [file dirname [info script]]

# Extraction drops the wires' patches from the database, which then streams without them and
# breaks minimum area and corner spacing all over the block (seen in sign-off). The routed
# database is therefore extracted in a session of its own, and this one reads the SPEF.
proc eco_extract {spef} {
    set odb [file rootname $spef].odb
    write_db $odb
    set script [file rootname $spef]_extract.tcl
    set out [open $script w]
    puts $out "read_db $odb"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $out "write_spef $spef"
    close $out
    file delete $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "eco: extraction wrote no $spef"
    }
    file delete $odb $::env(DESIGN_NAME).totCap
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The nets lose their wires and are routed again whole, inside an incremental global route that
# the caller has started. The fill goes back and the block is extracted and read again.
proc eco_reroute {nets label} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The incremental router counts the routed wires against its capacity and reported one track
    # of overflow on M3 in one cell of its grid on rvt-1 (GRT-0116), so the detailed router gets
    # the guides anyway, and its own check stops the stage on any violation left.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_$label.rpt
    set drc $::env(REPORTS_DIR)/6_eco_drc_$label.rpt

    # The router can stop on a pin of an untouched net that it finds without an access point
    # (DRT-1231), which the wires around it now block. That net loses its wires too, and the
    # route runs again (leaf-2: the SE pin of a scan flop beside a smaller leaf buffer).
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$attempt == 4 || ![llength $blocked]} {
            error "eco: detailed routing stopped: $message"
        }
        global_route -start_incremental
        foreach {line name} $blocked {
            set inst [[ord::get_db_block] findInst [file dirname $name]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: detailed routing stopped on $name, which has no net in the database"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: [[$iterm getNet] getName] routed again, since $name had no access point"
        }
        global_route -end_incremental -allow_congestion
    }
    set violations 0
    if {[file exists $drc]} {
        set handle [open $drc]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    if {$violations} {
        error "eco: detailed routing left $violations violations ($drc)"
    }
    filler_placement $::env(FILL_CELLS)
    # the fill stage's own check: a legal placement with every row full
    source $::eco_flow_dir/fill_checks.tcl
    global_connect

    eco_extract $::env(RESULTS_DIR)/6_0_eco_$label.spef
}
