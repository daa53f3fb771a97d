# Hold repair on the routed database, sourced by eco.tcl with the parasitics extracted from the
# routed wires already read at every corner.
#
# Before routing, hold is repaired to HOLD_SLACK_MARGIN on estimated parasitics. Here every
# endpoint that the extracted parasitics put under PDV_ECO_HOLD_TARGET at any corner starts a
# round, in which the resizer gives hold buffers to every endpoint under PDV_ECO_HOLD_REPAIR. It
# aims higher because it sees the nets of its new buffers without wires. The cells already
# placed are locked, so only the new buffers are legalised, into free sites after the fill is
# taken out. The nets of the new buffers lose their wires and are routed again, the fill goes
# back, and the block is extracted and timed again. Rounds repeat until no endpoint is under the
# target, or stop the stage after PDV_ECO_HOLD_ROUNDS.
#
# scan_en is left free here, as in the flow's constraints, so that the shift paths between scan
# flops are repaired as well as the functional ones.

set hold_target $::env(PDV_ECO_HOLD_TARGET)

# A functional ECO sets this to 0: the resizer would also buffer endpoints elsewhere that sit
# between the target and its own aim, so only the endpoints under the target get buffers.
if {![info exists ::eco_hold_resizer]} {
    set ::eco_hold_resizer 1
}
set hold_repair $::env(PDV_ECO_HOLD_REPAIR)
set hold_rounds $::env(PDV_ECO_HOLD_ROUNDS)

# endpoints under the target at any corner: for each pin name, the pin and its worst slack
proc hold_short {target} {
    set short [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        set pin [$end pin]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
            dict set short $name [list $pin $slack]
        }
    }
    return $short
}

# logic cells: every standard cell but fill, decap and taps
proc is_logic {master} {
    return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc cell_area_um2 {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_logic $master]} {
            set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_logic [$inst getMaster]]} {
            incr count
        }
    }
    return $count
}

# The rounds of the clock pass are numbered from 1 again, and their files and cells are named
# clock_N, so that they keep the first pass's apart.
proc eco_round_label {} {
    return [expr {[info exists ::eco_pass] && $::eco_pass eq "clock" ? "clock_$::eco_round" : $::eco_round}]
}

# Endpoints that the resizer leaves short (RSZ-0064) get BUFx2 cells of their own ahead of the
# pin, one per 9 ps that they lack, where setup allows it.
proc eco_mend {target} {
    set mended 0
    dict for {name item} [hold_short $target] {
        lassign $item pin slack
        set setup [get_property $pin slack_max]
        set buffers [expr {max(1, int(ceil(($target - $slack) / 9.0)))}]
        if {![string is double -strict $setup] || $setup < 25.0 * $buffers} {
            puts "eco hold: $name left at [format %.1f $slack] ps, setup slack $setup"
            continue
        }
        for {set index 0} {$index < $buffers} {incr index} {
            incr mended
            insert_buffer -buffer_cell $::env(PDV_HOLD_BUFFER) -load_pins $pin \
                -buffer_name hold_eco_mend_[eco_round_label]_$mended -net_name hold_eco_mend_net_[eco_round_label]_$mended
        }
    }
    return $mended
}

proc eco_hold_round {target repair report} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set cells_before [logic_cells]
    set area_before [cell_area_um2]

    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # layers and capacities of the route stage
    source [file join $::eco_flow_dir route_prepare.tcl]
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    if {$::eco_round == 1 && $::eco_hold_resizer} {
        repair_timing -hold -hold_margin $repair -setup_margin 0 -max_buffer_percent 10 -verbose
    }
    # In later rounds the endpoints left are those whose repair the resizer misjudged, and each
    # gets buffers of its own from the extracted slack. In run hold-1 the resizer aimed at 5 ps
    # in every round, and in each of three rounds some endpoints came back at about 3.4 ps.
    set mended [eco_mend $repair]

    # only the new cells move
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # every net of a new cell is routed again, whole
    set added {}
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {![llength $added]} {
        error "eco hold: round $::eco_round added no buffer, since setup allows none on the endpoints left"
    }
    # the instances before the round, for make route-violations should the routing fail
    set names [open $::env(REPORTS_DIR)/6_eco_before_[eco_round_label].txt w]
    puts $names [join [dict keys $before] \n]
    close $names
    set new_nets [dict size $nets]
    foreach net [eco_nets_over $added] {
        dict set nets [$net getName] $net
    }
    puts $report [format "round %s: %d cells added (%d by the resizer, %d mended), %d nets routed again (%d of new cells, %d over them), logic cells %d -> %d, logic cell area %.1f -> %.1f um2" \
        [eco_round_label] [llength $added] [expr {[llength $added] - $mended}] $mended [dict size $nets] \
        $new_nets [expr {[dict size $nets] - $new_nets}] \
        $cells_before [logic_cells] $area_before [cell_area_um2]]
    flush $report
    incr ::eco_hold_added [llength $added]
    eco_reroute [dict values $nets] [eco_round_label]
}

# endpoints left after a round, reported
proc eco_hold_after {target report} {
    set short [hold_short $target]
    puts $report [format "round %s: hold WNS %.1f ps, %d endpoints under the target" [eco_round_label] [worst_of min] [dict size $short]]
    dict for {name item} $short {
        puts $report [format "  %-60s %6.1f ps" $name [lindex $item 1]]
    }
    flush $report
    return $short
}

# A session that resumes a round whose route failed (eco_resume in eco_route.tcl) has routed it again already and goes on
# from its result.
if {![info exists ::eco_round]} {
    set ::eco_round 0
}
if {[info exists ::eco_resume] && [dict get $::eco_resume step] eq $::eco_step} {
    set ::eco_first_round [dict get $::eco_resume first]
    set ::eco_hold_added [dict get $::eco_resume added]
    unset ::eco_resume
    set short [eco_hold_after $hold_target $report]
} else {
    set ::eco_first_round $::eco_round
    set ::eco_hold_added 0
    set short [hold_short $hold_target]
    puts $report [format "hold before: WNS %.1f ps (all corners, scan_en free), %d endpoints under the %.1f ps target, %d logic cells, logic cell area %.1f um2" \
        [worst_of min] [dict size $short] $hold_target [logic_cells] [cell_area_um2]]
    flush $report
}
while {[dict size $short]} {
    if {$::eco_round - $::eco_first_round == $hold_rounds} {
        write_db $::env(RESULTS_DIR)/6_eco_failed_hold.odb
        error "eco hold: [dict size $short] endpoints still under $hold_target ps after $hold_rounds rounds"
    }
    incr ::eco_round
    eco_hold_round $hold_target $hold_repair $report
    set short [eco_hold_after $hold_target $report]
}
puts $report [format "hold after: WNS %.1f ps, %d hold cells added in %d rounds, %d logic cells, logic cell area %.1f um2" \
    [worst_of min] $::eco_hold_added $::eco_round [logic_cells] [cell_area_um2]]
flush $report
