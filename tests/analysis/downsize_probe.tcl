source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PDV_FLOW_DIR)/stage_report.tcl

# final database with the flow's constraints (scan_en free) and its parasitics at both corners
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(PDV_PROBE_SETUP_MARGIN)
set hold_target $::env(PDV_PROBE_HOLD_TARGET)
set steps $::env(PDV_PROBE_STEPS)
set start [clock milliseconds]

proc say {message} {
    puts "downsize-probe: $message"
}

# family, drive strength and flavour from a master name: NAND2xp5_ASAP7_75t_R is NAND2, 0.5, R
proc drive_of {name} {
    if {![regexp {^([A-Z0-9]+?)x(p?)([0-9]+)(?:p([0-9]+))?([a-zA-Z]*)_ASAP7_75t_(R|L|SL)$} $name -> family point whole fraction suffix flavour]} {
        return {}
    }
    if {$point eq "p"} {
        set strength [expr "0.$whole"]
    } elseif {$fraction ne ""} {
        set strength [expr "$whole.$fraction"]
    } else {
        set strength $whole
    }
    return [list "$family$suffix $flavour" $strength]
}

proc standard_cells {} {
    set count 0
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            incr count
            set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [list $count [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]]
}

proc signal_pins {master} {
    return [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }]]
}

# The next weaker master of each family that has the same pins and fits in the cell's place.
set families [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set drive [drive_of [$master getName]]
        if {[llength $drive]} {
            dict lappend families [lindex $drive 0] [list [lindex $drive 1] $master]
        }
    }
}
set weaker [dict create]
dict for {family members} $families {
    set members [lsort -real -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] strength master
        lassign [lindex $members [expr {$index - 1}]] smaller twin
        if {[signal_pins $master] eq [signal_pins $twin] && [$twin getWidth] <= [$master getWidth]
            && [$twin getHeight] == [$master getHeight] && [llength [get_lib_cells -quiet */[$twin getName]]]} {
            dict set weaker [$master getName] $twin
        }
    }
}

# logic and buffers only: no register, clock gate, clock driver, tie or hold buffer
proc is_candidate {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAPCELL|FILLER|DECAP)} $name]
        || [string match hold* [regsub {^.*/} [$inst getName] {}]] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc setup_room {inst} {
    set room 1e6
    set iterator [[sta::find_instance [$inst getName]] pin_iterator]
    while {[$iterator has_next]} {
        set slack [get_property [$iterator next] slack_max]
        if {[string is double -strict $slack]} {
            set room [expr {min($room, $slack)}]
        }
    }
    $iterator finish
    return $room
}

proc endpoints_under {min_max limit} {
    set under [dict create]
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [$end pin]]
        set slack [get_property $end slack]
        if {![dict exists $under $name] || $slack < [dict get $under $name]} {
            dict set under $name $slack
        }
    }
    return $under
}

proc limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
                error "downsize probe: unparsed line in the limit report: $line"
            }
            dict set pins $pin 1
        }
    }
    return $pins
}

# endpoints and pins that a step broke: "min_max name" or "limit pin"
proc broken {} {
    global setup_margin hold_target before_setup before_hold before_limits
    set found {}
    foreach {min_max limit before} [list max $setup_margin $before_setup min $hold_target $before_hold] {
        dict for {name slack} [endpoints_under $min_max $limit] {
            set floor [expr {[dict exists $before $name] ? min($limit, [dict get $before $name]) : $limit}]
            if {$slack < $floor - 0.001} {
                lappend found [list $min_max $name]
            }
        }
    }
    foreach pin [dict keys [limit_pins]] {
        if {![dict exists $before_limits $pin]} {
            lappend found [list limit $pin]
        }
    }
    return $found
}

# swapped cells on the worst paths to a broken endpoint, or on the net of a broken pin
proc culprits {item batch} {
    lassign $item kind name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports $name]
    }
    set cells {}
    if {$kind eq "limit"} {
        foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            lappend cells [[sta::sta_to_db_inst [$net_pin instance]] getName]
        }
    } else {
        foreach end [find_timing_paths -path_delay $kind -to $pin -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            foreach path_pin [[$end path] pins] {
                if {![$path_pin is_top_level_port]} {
                    lappend cells [[sta::sta_to_db_inst [$path_pin instance]] getName]
                }
            }
        }
    }
    set own [lmap cell [lsort -unique $cells] {if {[dict exists $batch $cell]} {set cell} else continue}]
    if {[llength $own]} {
        return $own
    }

    # no moved cell on the paths: one on their nets slowed them through its loads
    foreach cell $cells {
        foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set neighbour [[$load getInst] getName]
                if {[dict exists $batch $neighbour]} {
                    lappend own $neighbour
                }
            }
        }
    }
    return [lsort -unique $own]
}

set before_setup [endpoints_under max $setup_margin]
set before_hold [endpoints_under min $hold_target]
set before_limits [limit_pins]
set area_before [lindex [standard_cells] 1]
set timing_before [list [lindex [scene_slack slow max] 0] [lindex [scene_slack slow min] 0] [lindex [scene_slack fast min] 0]]
say [format "%d cells, setup WNS at slow %.1f ps, hold WNS at slow %.1f and fast %.1f ps, %d endpoints under the setup margin, %d pins over a limit" \
    [lindex [standard_cells] 0] {*}$timing_before [dict size $before_setup] [dict size $before_limits]]

# Each step moves every candidate with the room down one drive strength. A step's swaps on the
# paths that it broke are undone, pass by pass; what is still broken after 20 passes undoes
# the whole step and ends the probe.
set original [dict create]
set rejected [dict create]
set lines {}
foreach step $steps {
    set batch [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $rejected $name] || ![dict exists $weaker [$master getName]] || ![is_candidate $inst]} {
            continue
        }
        if {[setup_room $inst] >= $step} {
            dict set batch $name $master
        }
    }
    dict for {name master} $batch {
        [$block findInst $name] swapMaster [dict get $weaker [$master getName]]
    }
    set undone 0
    set settled 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set items [broken]
        if {![llength $items]} {
            set settled 1
            break
        }
        set back {}
        set orphans {}
        foreach item $items {
            set cells [culprits $item $batch]
            if {![llength $cells]} {
                lappend orphans $item
            }
            lappend back {*}$cells
        }
        if {[llength $orphans]} {
            say "step $step: [llength $orphans] broken with no moved cell near, first [lrange $orphans 0 4]"
        }
        if {![llength $back]} {
            break
        }
        foreach name [lsort -unique $back] {
            [$block findInst $name] swapMaster [dict get $batch $name]
            dict unset batch $name
            dict set rejected $name 1
            incr undone
        }
    }
    if {!$settled} {
        if {[llength $items]} {
            say "step $step: [llength $items] still broken, first [lrange $items 0 4]"
        }
        dict for {name master} $batch {
            [$block findInst $name] swapMaster $master
        }
        say [format "step %.0f ps: still broken after %d cells were undone, the step is undone and the probe ends" $step $undone]
        break
    }
    dict for {name master} $batch {
        if {![dict exists $original $name]} {
            dict set original $name $master
        }
    }
    set figures [list [lindex [scene_slack slow max] 0] [lindex [scene_slack slow min] 0] [lindex [scene_slack fast min] 0]]
    lappend lines [format "%6.0f %8d %8d %8d  %7.1f %7.1f %7.1f" $step [expr {[dict size $batch] + $undone}] $undone [dict size $batch] {*}$figures]
    say [format "step %.0f ps: %d cells down, %d undone, setup WNS %.1f ps, %.1f min" $step [dict size $batch] $undone \
        [lindex $figures 0] [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# what moved, by master, and how many went to a fractional drive
set moves [dict create]
set to_fraction 0
dict for {name master} $original {
    set now [[$block findInst $name] getMaster]
    dict incr moves "[$master getName] [$now getName]"
    if {[string match *xp* [$now getName]]} {
        incr to_fraction
    }
}
set report [open $::env(PDV_PROBE_REPORT) w]
puts $report "downsizing on the final database, one drive strength a step, setup margin $setup_margin ps, hold target $hold_target ps"
puts $report [format "cells moved down: %d, %d of them to a fractional drive (*xp*)" [dict size $original] $to_fraction]
puts $report [format "cell area: %.1f -> %.1f um2" $area_before [lindex [standard_cells] 1]]
puts $report [format "setup WNS at slow, hold WNS at slow and fast: %.1f %.1f %.1f -> %.1f %.1f %.1f ps" \
    {*}$timing_before [lindex [scene_slack slow max] 0] [lindex [scene_slack slow min] 0] [lindex [scene_slack fast min] 0]]
puts $report "\n  room    tried   undone     kept  setup  hold-s  hold-f"
puts $report [join $lines \n]
puts $report "\nmoves, most frequent first"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $moves {list $key $count}]] {
    lassign $entry key count
    puts $report [format "%7d  %s -> %s" $count {*}$key]
}
close $report
set moved [open $::env(PDV_PROBE_MOVED) w]
puts $moved [join [lsort [dict keys $original]] \n]
close $moved
write_db $::env(PDV_PROBE_DB)
say [format "%d cells moved down, %d to *xp*, report %s, %.1f min" [dict size $original] $to_fraction $::env(PDV_PROBE_REPORT) \
    [expr {([clock milliseconds] - $start) / 60000.0}]]
