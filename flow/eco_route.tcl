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

# signal nets named in the router's violation report; a violation that names none stops the stage
proc eco_violation_nets {drc} {
    if {![file exists $drc]} {
        return {}
    }
    set handle [open $drc]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set found 0
        foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
            set net NULL
            foreach candidate [list $name [string map {\\/ /} $name]] {
                set net [[ord::get_db_block] findNet $candidate]
                if {$net ne "NULL"} {
                    break
                }
            }
            if {$net eq "NULL"} {
                error "eco: the violation report names $name, which is no net in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
                set found 1
            }
        }
        if {!$found} {
            error "eco: a violation in $drc names no signal net: $sources"
        }
    }
    if {[regexp -all -line {^\s*violation type} $text] && ![llength $nets]} {
        error "eco: unparsed violation report $drc"
    }
    return $nets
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
    # (DRT-1231), which the wires around it now block, and it leaves shorts against untouched
    # nets whose wires it keeps (leaf-2: the SE pin of a scan flop beside a smaller leaf buffer,
    # then 12 shorts on M2 between new leaf wires and signal nets; leaf-5: the SI pin of a scan
    # flop in the first hold round, then 42 violations, 36 of them shorts on M2 between the nets
    # of new hold buffers and their neighbours). Routing only those nets again did not clear
    # them (leaf-3: the same 12 violations in each of three more attempts; leaf-5: 42 again). So
    # every signal net then loses its wires and the block is routed again whole, as in the route
    # stage, on the guides that the database keeps for every net. That clears a cause in the
    # routing, but not one in the placement: in leaf-7 the whole block came back with the same
    # 42 violations at the same places, most of them at new hold buffers, and the stage stopped.
    # Their cause lies at the cells and is not yet found.
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> name]} {
                error "eco: detailed routing stopped: $message"
            }
            set reason "stopped on $name without an access point"
        } else {
            set violations [eco_violation_nets $drc]
            if {![llength $violations]} {
                break
            }
            set reason "left violations on [llength [lsort -unique $violations]] nets ($drc)"
        }
        if {$attempt == 2} {
            error "eco: detailed routing of the whole block $reason"
        }
        set destroyed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "eco: detailed routing $reason; $destroyed nets lose their wires and the whole block is routed again"
        puts $::report "eco route $label: $reason; the whole block routed again ($destroyed nets)"
        flush $::report
    }
    filler_placement $::env(FILL_CELLS)
    # the fill stage's own check: a legal placement with every row full
    source $::eco_flow_dir/fill_checks.tcl
    global_connect

    eco_extract $::env(RESULTS_DIR)/6_0_eco_$label.spef
}
