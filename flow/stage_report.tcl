source [file join [file dirname [info script]] clock_lib.tcl]

proc is_logic_cell {master} {
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc pin_slack {iterm} {
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# SLVT cells with the most slack go back to LVT until at most the given share of the logic
# cells is SLVT.
proc limit_fast_vt {block share} {
    set db [ord::get_db]
    set cells 0
    set fast {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_logic_cell $master]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            lappend fast $inst
        }
    }
    set excess [expr {[llength $fast] - int($share * $cells)}]
    puts [format "SLVT %d of %d cells, %d over the share of %.2f" [llength $fast] $cells [expr {max(0, $excess)}] $share]
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach inst $fast {
        set slack 1e6
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
                set slack [expr {min($slack, [pin_slack $iterm])}]
            }
        }
        lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    }
}

proc scene_slack {corner min_max} {
    set scene [sta::find_scene $corner]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}

proc instances_of {pins} {
    return [lsort -unique [lmap pin $pins {sta::find_instance [[$pin getInst] getName]}]]
}

proc pdv_stage_report {block file stage} {
    set dbu [$block getDbUnitsPerMicron]
    set um2 [expr {double($dbu) * $dbu}]
    set cells 0
    set fast 0
    set cell_area 0.0
    set other_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        if {[is_logic_cell $master]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr fast
            }
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set other_area [expr {$other_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $um2}]

    set out [open $file w]
    puts $out "stage $stage"
    puts $out [format "%-34s %d" "logic cells" $cells]
    puts $out [format "%-34s %d (%.1f%%)" "SLVT cells" $fast [expr {100.0 * $fast / $cells}]]
    puts $out [format "%-34s %.1f um2" "logic cell area" $cell_area]
    puts $out [format "%-34s %.1f%%" "utilization (logic, taps, macros)" [expr {100.0 * ($cell_area + $other_area) / $core_area}]]
    foreach {label corner min_max} {"setup, slow" slow max "hold, fast" fast min "hold, slow" slow min} {
        lassign [scene_slack $corner $min_max] worst total
        puts $out [format "%-34s WNS %8.1f ps  TNS %10.1f ps" $label $worst $total]
    }

    # latency of the core clock registers by subtree, late at slow and early at fast
    set groups [register_groups $block]
    puts $out "\nregister clock latency (ps)         slow max: min   mean    max   fast min: min   mean    max"
    dict for {group pins} $groups {
        set late [lsort -real [lmap pin $pins {get_property [get_pins [pin_name $pin]] arrival_max_rise}]]
        set early [lsort -real [lmap pin $pins {get_property [get_pins [pin_name $pin]] arrival_min_rise}]]
        puts $out [format "%-12s %5d registers          %6.1f %6.1f %6.1f             %6.1f %6.1f %6.1f" $group [llength $pins] \
            [lindex $late 0] [mean $late] [lindex $late end] [lindex $early 0] [mean $early] [lindex $early end]]
    }

    puts $out "\nmacro clock pins (ps)               slow max  neighbour registers"
    foreach pin [macro_clock_pins $block] {
        set name [[$pin getMTerm] getName]
        set registers [neighbour_registers [$pin getInst] [dict get {rclk r* wclk w* clk *} $name]]
        puts $out [format "%-48s %6.1f %6.1f" [pin_name $pin] [clock_arrival $pin] [mean [lmap register $registers {clock_arrival $register}]]]
    }

    # Worst paths between the gated subtrees and the free clock, with the difference between the
    # capture and launch clock latencies at the same corner, without derates
    puts $out "\npaths between subtrees              setup at slow: slack   skew     hold at fast: slack   skew"
    set free [concat [dict get $groups free] [dict get $groups free_direct]]
    foreach {from to} {front free free front mem free free mem front mem mem front} {
        set from_pins [expr {$from eq "free" ? $free : [dict get $groups $from]}]
        set to_pins [expr {$to eq "free" ? $free : [dict get $groups $to]}]
        set line [format "%-6s to %-6s" $from $to]
        foreach {corner min_max property} {slow max arrival_max_rise fast min arrival_min_rise} {
            set ends [find_timing_paths -from [instances_of $from_pins] -to [instances_of $to_pins] \
                -path_delay $min_max -scenes $corner -group_path_count 1]
            if {![llength $ends]} {
                append line "                   no path"
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            set start_pin [lsearch -inline -glob [lmap pin [[$end path] pins] {get_full_name $pin}] */CLK]
            set end_pin [get_full_name [$end pin]]
            set launch [get_property [get_pins $start_pin] $property]
            set capture [get_property [get_pins [regsub {/[^/]+$} $end_pin /CLK]] $property]
            append line [format "                   %8.1f %6.1f" $slack [expr {$capture - $launch}]]
        }
        puts $out $line
    }
    close $out

    sta::redirect_file_append_begin $file
    puts "\n==== clock latency and skew"
    report_clock_latency -clocks {clk pclk} -scenes slow -digits 1
    report_clock_latency -clocks {clk pclk} -scenes fast -digits 1
    report_clock_skew -setup -scenes slow -digits 1
    report_clock_skew -hold -scenes fast -digits 1
    puts "\n==== worst setup endpoints, slow"
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
    puts "\n==== worst hold endpoints, fast"
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
    puts "\n==== worst setup path, slow"
    report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
    sta::redirect_file_end
}
