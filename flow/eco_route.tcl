set ::eco_flow_dir [file dirname [info script]]

# A functional ECO sets this to 0, so that a round that fails to route stops the stage at once
# and leaves its database for make route-violations instead of routing the whole block again.
if {![info exists ::eco_whole_route]} {
    set ::eco_whole_route 1
}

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

# Signal nets whose wires lie over the given cells on M1 or M2, or whose vias land there, with the
# cells' outlines widened by one site on either side. A new cell goes into a free site, over
# which the routed block may already run wires of other nets on the tracks that its pins need.
# The detailed router keeps such wires and leaves shorts at the new pins (leaf-9: a hold buffer's
# input reached on the M2 track that an untouched net crossed the site on, 31 of the round's 42
# violations of that kind), so these nets are routed again with the new cells' own nets.
proc eco_nets_over {insts} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set row_y [lindex [$row getOrigin] 1]
    # the widened outlines in buckets of a row and 2 um
    set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
    set cells [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set lx [expr {[$box xMin] - $site}]
        set ux [expr {[$box xMax] + $site}]
        set outline [list $lx [$box yMin] $ux [$box yMax]]
        set index [expr {([$box yMin] - $row_y) / $row_height}]
        for {set column [expr {$lx / $bucket}]} {$column <= $ux / $bucket} {incr column} {
            dict lappend cells "$index $column" $outline
        }
    }
    set lower [list M1 M2]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set hit 0
        $itr begin $wire
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [[$shape getVia] getTechVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $lower} {
                    continue
                }
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                set y0 [$shape yMin]
                set y1 [$shape yMax]
                for {set index [expr {($y0 - $row_y) / $row_height}]} {!$hit && $index <= ($y1 - 1 - $row_y) / $row_height} {incr index} {
                    for {set column [expr {$x0 / $bucket}]} {!$hit && $column <= ($x1 - 1) / $bucket} {incr column} {
                        if {![dict exists $cells "$index $column"]} {
                            continue
                        }
                        foreach outline [dict get $cells "$index $column"] {
                            lassign $outline lx ly ux uy
                            if {$x1 > $lx && $x0 < $ux && $y1 > $ly && $y0 < $uy} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    odb::delete_dbWirePathItr $itr
    return $found
}

# One detailed route of the block as it stands. Returns an empty string if the router ends with
# no violation, else the reason: a pin without an access point (DRT-1231) or violations left.
proc eco_detailed_route {label} {
    set drc $::env(REPORTS_DIR)/6_eco_drc_$label.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> name]} {
            error "eco: detailed routing stopped: $message"
        }
        return "stopped on $name without an access point"
    }
    set violations [eco_violation_nets $drc]
    if {[llength $violations]} {
        return "left violations on [llength [lsort -unique $violations]] nets ($drc)"
    }
    return ""
}

# The fill goes back and the block is extracted and read again.
proc eco_route_finish {label} {
    filler_placement $::env(FILL_CELLS)
    # the fill stage's own check: a legal placement with every row full
    source $::eco_flow_dir/fill_checks.tcl
    global_connect

    eco_extract $::env(RESULTS_DIR)/6_0_eco_$label.spef
}

# A round whose route failed goes on in a new session. The router keeps what it holds of the
# block from one call to the next in a session, and a call that fails leaves it stale: in
# route-23's first ECO stage the whole-block route after a stop on a pin without an access point
# began its first iteration with the 80 violations that the stopped route had reached and ended
# with the same 80, and a second stage that routed the stopped pin's nets again in the same
# session ended so too. The new session reads the database as it was before the failed route,
# takes the wires off every signal net and routes the whole block on the guides that the
# database keeps for every net, as in the route stage; eco.tcl then goes on from the step that
# the failed round belonged to, or after the clock step with the hold repair that follows it. This
# session ends once the new one has.
proc eco_resume {label reason} {
    set state [list db 6_eco_preroute_$label.odb label $label step $::eco_step \
        round $::eco_round first $::eco_first_round added $::eco_hold_added]
    puts "eco: detailed routing $reason; the stage goes on in a new session, which routes the whole block again"
    puts $::report "eco route $label: $reason; the stage goes on in a new session, which routes the whole block again"
    flush $::report
    set ::env(PDV_ECO_RESUME) $state
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::eco_resume_script >@ stdout 2>@ stderr
    exit 0
}

# The resumed session's route: every signal net loses its wires and the whole block is routed
# again on its guides. Any violation left stops the stage.
proc eco_route_whole {label} {
    set destroyed 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            incr unguided
        }
    }
    if {$unguided} {
        error "eco: $unguided nets of the database before round $label's route have no routing guides"
    }
    puts "eco: $destroyed nets lose their wires and the whole block is routed again"
    set reason [eco_detailed_route $label]
    if {$reason ne ""} {
        write_db $::env(RESULTS_DIR)/6_eco_failed_$label.odb
        error "eco: detailed routing of the whole block $reason"
    }
    puts $::report "eco route $label: the whole block routed again ($destroyed nets) with no violation"
    flush $::report
    eco_route_finish $label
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

    # The caller names, besides the nets of its new cells, the nets whose wires lie over them
    # (eco_nets_over). In leaf-5 and leaf-7, with only the new cells' nets routed again, the
    # router left 42 violations, most of them shorts on M2 at new hold buffers against nets that
    # crossed their sites; with the nets over the new cells routed again too (leaf-9), the round
    # routed clean. Should the router still stop on a pin without an access point (DRT-1231), on
    # nets that were not touched, or leave violations, a hold round or the clock step goes on in a
    # new session (eco_resume), and any other step stops the stage.
    set resumable [expr {$::eco_whole_route && [info exists ::eco_resume_script] && $::eco_step in {hold clock hold2}}]
    if {$resumable} {
        write_db $::env(RESULTS_DIR)/6_eco_preroute_$label.odb
    }
    set reason [eco_detailed_route $label]
    if {$reason ne ""} {
        if {$resumable} {
            eco_resume $label $reason
        }
        # for make route-violations, with the instance list that the caller wrote
        write_db $::env(RESULTS_DIR)/6_eco_failed_$label.odb
        error "eco: detailed routing round $label $reason"
    }
    if {$resumable} {
        file delete $::env(RESULTS_DIR)/6_eco_preroute_$label.odb
    }
    eco_route_finish $label
}
