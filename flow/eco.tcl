source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# A hold round whose route failed goes on in a new session of this script (eco_resume in
# eco_route.tcl), which reads the database as it was before that route.
set ::eco_resume_script [info script]
# The stage runs in two passes, each a session of this script (flow/eco.mk). The first repairs
# hold on the routed database, then setup and leakage. The second, the clock pass, runs when
# PDV_ECO_CLOCK_STEP is 1: it reads the first pass's database, moves late clock branches
# (eco_clock.tcl), repairs hold once more, and then setup and leakage again.
set ::eco_pass [expr {[info exists ::env(PDV_ECO_PASS)] ? $::env(PDV_ECO_PASS) : "repair"}]
if {$::eco_pass ni {repair clock}} {
    error "eco: unknown pass $::eco_pass, give repair or clock"
}
if {[info exists ::env(PDV_ECO_RESUME)]} {
    set ::eco_resume [dict create {*}$::env(PDV_ECO_RESUME)]
    unset ::env(PDV_ECO_RESUME)
    load_design [dict get $::eco_resume db] 6_1_fill.sdc
    set_propagated_clock [all_clocks]
} elseif {$::eco_pass eq "clock"} {
    # the first pass's database, extracted again below once the procedures are read
    load_design 6_1_eco_repair.odb 6_1_fill.sdc
    set_propagated_clock [all_clocks]
} else {
    # routed database with the flow's constraints, and its extracted parasitics at both corners
    load_design 6_0_routed.odb 6_1_fill.sdc
    set_propagated_clock [all_clocks]

    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
    }
}

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(PDV_ECO_SETUP_MARGIN)
set hold_margin $::env(PDV_ECO_HOLD_MARGIN)

proc worst_of {min_max} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {lindex [scene_slack $corner $min_max] 0}]]
}

proc endpoint_slack {pin} {
    return [get_property $pin slack_max]
}

proc is_swappable {inst} {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $name]} {
        return 0
    }
    if {![string match *_ASAP7_75t_L $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster [regsub {_L$} $name _SL]] ne "NULL"}]
}

# A swap keeps the cell's outline and every pin shape, so the routing stays as it is.
proc same_footprint {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set twin [$new findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set shapes [lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
        set twin_shapes [lmap mpin [$twin getMPins] {lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
        if {$shapes ne $twin_shapes} {
            return 0
        }
    }
    return 1
}

source [file join [file dirname [info script]] eco_route.tcl]

if {[info exists ::eco_resume]} {
    set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
    set ::eco_round [dict get $::eco_resume round]
    eco_route_whole [dict get $::eco_resume label]
} elseif {$::eco_pass eq "clock"} {
    set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
    puts $report "clock pass on the first pass's database"
    puts "eco: extracting and timing the first pass's database"
    eco_extract $::env(RESULTS_DIR)/6_0_eco_clock_start.spef
} else {
    set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
    puts "eco: timing the routed database"
}

if {$::eco_pass eq "repair"} {
    # hold first, on the flow's constraints with scan_en free
    set ::eco_step hold
    if {![info exists ::eco_resume] || [dict get $::eco_resume step] eq $::eco_step} {
        source [file join [file dirname [info script]] eco_hold.tcl]
    }
} else {
    # Clock branches that routing left late. Run ahead of the hold repair in one session
    # (eco-clock-1 and eco-clock-2), the hold round's routing stopped on a pin without an access
    # point both times, so the step follows the whole first pass and is followed by another hold
    # repair. A step whose route fails goes on in a new session as a hold round's does, and that
    # session goes on with the hold repair.
    if {![info exists ::eco_resume]} {
        set ::eco_round 0
        set ::eco_first_round 0
        set ::eco_hold_added 0
        set ::eco_step clock
        source [file join [file dirname [info script]] eco_clock.tcl]
    }
    set ::eco_step hold2
    source [file join [file dirname [info script]] eco_hold.tcl]
}

# then setup in the func mode as sign-off reads it, scan_en held low
set_case_analysis 0 [get_ports scan_en]
set setup_before [worst_of max]
set hold_before [worst_of min]
set hold_limit [expr {min($hold_before, $hold_margin)}]
puts $report [format "before: setup WNS %.1f ps, hold WNS %.1f ps (all corners), setup margin %.1f ps, hold floor %.1f ps" \
    $setup_before $hold_before $setup_margin $hold_limit]

# Vt swap, LVT to SLVT, on the cells of each path under the margin, one cell at a time from the
# endpoint back. A swap that takes any hold slack below the floor is undone.
set swapped 0
set undone 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    set progress 0

    # Path objects do not outlive the next timing query, so each path is read out first.
    set work {}
    foreach end $ends {
        set cells {}
        foreach pin [lreverse [[$end path] pins]] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {$inst ni $cells && $inst ni $tried && [is_swappable $inst]} {
                lappend cells $inst
                set instance($inst) [$pin instance]
            }
        }
        lappend work [list [$end pin] $cells]
    }

    foreach item $work {
        lassign $item end_pin cells
        set before [endpoint_slack $end_pin]
        if {$before >= $setup_margin} {
            continue
        }
        foreach inst $cells {
            lappend tried $inst
            set sta_inst $instance($inst)
            set old [$inst getMaster]
            set new [$db findMaster [regsub {_L$} [$old getName] _SL]]
            if {![same_footprint $old $new]} {
                error "[$new getName] differs from [$old getName] in outline or pins"
            }
            replace_cell $sta_inst [lindex [get_lib_cells */[$new getName]] 0]
            if {[worst_of min] < $hold_limit} {
                replace_cell $sta_inst [lindex [get_lib_cells */[$old getName]] 0]
                incr undone
                puts $report [format "undone %-50s %s, hold would fall below the floor" [$inst getName] [$new getName]]
                continue
            }
            incr swapped
            set progress 1
            set after [endpoint_slack $end_pin]
            puts $report [format "swap %-52s %-26s %-48s %7.1f -> %7.1f ps" [$inst getName] [$new getName] [get_full_name $end_pin] $before $after]
            set before $after
            if {$after >= $setup_margin} {
                break
            }
        }
    }
    if {!$progress} {
        break
    }
}

set setup_after [worst_of max]
set hold_after [worst_of min]
set left [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin]]
puts $report [format "after: setup WNS %.1f ps, hold WNS %.1f ps, %d cells swapped, %d swaps undone, %d endpoints still under the margin" \
    $setup_after $hold_after $swapped $undone $left]
puts $report "no cell changed its outline or pins, so no net is routed again"
close $report
puts [format "eco: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d cells swapped, %d undone, %d endpoints under %.1f ps" \
    $setup_before $setup_after $hold_before $hold_after $swapped $undone $left $setup_margin]

# leakage recovery, RVT wherever the slack allows
source [file join [file dirname [info script]] eco_power.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
