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

# the cell of a pin that the router names as inst/pin, with the escapes of its messages
proc eco_pin_cell {pin} {
    set block [ord::get_db_block]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: the router names pin $pin, whose cell is not in the database"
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

    # The caller names, besides the nets of its new cells, the nets whose wires lie over them
    # (eco_nets_over). Should the router still stop on a pin without an access point (DRT-1231)
    # or leave violations, every signal net loses its wires and the block is routed again whole,
    # as in the route stage, on the guides that the database keeps for every net, and the stage
    # stops if that leaves a violation too. In leaf-5 and leaf-7, with only the new cells' nets
    # routed again, the router left 42 violations, most of them shorts on M2 at new hold buffers
    # against nets that crossed their sites, and the whole-block route of leaf-7 left the same
    # 42; with the nets over the new cells routed again too (leaf-9), the round routed clean.
    # A pin without an access point is first given one more incremental route, with every net of
    # its cell and the nets over that cell routed again (route-23's round 1 stopped so on a scan
    # input whose neighbours had not moved, and its whole-block route then kept 80 violations).
    set local_retry 1
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> name]} {
                error "eco: detailed routing stopped: $message"
            }
            set reason "stopped on $name without an access point"
            if {$local_retry && $attempt == 1} {
                set local_retry 0
                set cell [eco_pin_cell $name]
                set local [eco_nets_over [list $cell]]
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend local $net
                    }
                }
                foreach net [lsort -unique $local] {
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                }
                puts "eco: detailed routing $reason; [llength [lsort -unique $local]] nets of [$cell getName] and over it are routed again"
                puts $::report "eco route $label: $reason; [llength [lsort -unique $local]] nets at that cell routed again"
                flush $::report
                incr attempt -1
                continue
            }
        } else {
            set violations [eco_violation_nets $drc]
            if {![llength $violations]} {
                break
            }
            set reason "left violations on [llength [lsort -unique $violations]] nets ($drc)"
        }
        if {$attempt == 2 || !$::eco_whole_route} {
            # for make route-violations, with the instance list that the caller wrote
            write_db $::env(RESULTS_DIR)/6_eco_failed_$label.odb
            error "eco: detailed routing [expr {$attempt == 2 ? {of the whole block} : "round $label"}] $reason"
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
