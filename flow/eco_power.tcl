# leakage recovery
set power_start [clock milliseconds]
set hold_target $::env(PDV_ECO_HOLD_TARGET)
set power_margin $::env(PDV_ECO_POWER_MARGIN)
set power_steps $::env(PDV_ECO_POWER_STEPS)
set slvt_limit $::env(PDV_SLVT_SHARE)

# RVT twins in the database and in the Liberty of every corner
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    error "eco power: the database has no RVT masters, so ASAP7_USE_VT must list RVT"
}
foreach corner $::env(CORNERS) {
    if {![llength [lsearch -all $::env([string toupper $corner]_LIB_FILES) *_RVT_*]]} {
        error "eco power: no RVT Liberty at the $corner corner"
    }
}
if {![llength [get_lib_cells -quiet */INVx1_ASAP7_75t_R]]} {
    error "eco power: no RVT Liberty cells loaded"
}

# flop, logic, buffer, hold or tie, and fixed for what never changes flavour
proc power_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name] || [string match clkload* [$inst getName]]} {
        return fixed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return fixed
        }
    }
    switch -regexp -- $name {
        {^(SDF|DFF)} { return flop }
        {^TIE} { return tie }
        {^(BUF|INV|HB)} {
            # the resizer names its hold buffers hold*, and the ECO's own mends hold_eco_mend*
            return [expr {[string match hold* [regsub {^.*/} [$inst getName] {}]] ? "hold" : "buffer"}]
        }
    }
    return logic
}

proc flavour {master} {
    switch -glob -- [$master getName] {
        *_ASAP7_75t_SL { return SLVT }
        *_ASAP7_75t_L { return LVT }
        *_ASAP7_75t_R { return RVT }
    }
    return other
}

proc slvt_share {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[flavour $master] eq "SLVT"} {
            incr fast
        }
    }
    if {!$cells} {
        error "eco power: no standard cells"
    }
    return [expr {double($fast) / $cells}]
}

# standard-cell leakage in mW as report_power gives it, macros taken out
proc cell_leakage {corner} {
    sta::redirect_string_begin
    report_power -corner $corner -digits 6
    set text [sta::redirect_string_end]
    foreach row {Macro Total} {
        if {![regexp -line "^$row\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $text -> value($row)]
            || ![string is double -strict $value($row)]} {
            error "eco power: no $row leakage in the power report at $corner"
        }
    }
    set leakage [expr {1e3 * ($value(Total) - $value(Macro))}]
    if {$leakage <= 0} {
        error "eco power: standard-cell leakage at $corner reads $leakage mW"
    }
    return $leakage
}

proc class_leakage {classes corner} {
    set scene [sta::find_scene $corner]
    set leakage [dict create flop 0.0 logic 0.0 buffer 0.0 hold 0.0 tie 0.0 fixed 0.0]
    dict for {inst class} $classes {
        set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
        dict set leakage $class [expr {[dict get $leakage $class] + 1e3 * [lindex $power 2]}]
    }
    return $leakage
}

# worst setup slack over a cell's pins, which for a flop covers both its launch and capture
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

# endpoint name to worst slack over the corners, for endpoints under the limit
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

# Endpoints under the limit that were above it must stay above it, and those already under it
# may not lose slack. The 1 fs allows for rounding.
proc broken_endpoints {min_max limit before} {
    set broken {}
    dict for {name slack} [endpoints_under $min_max $limit] {
        set floor $limit
        if {[dict exists $before $name]} {
            set floor [expr {min($limit, [dict get $before $name])}]
        }
        if {$slack < $floor - 0.001} {
            lappend broken [list $name $floor]
        }
    }
    return $broken
}

# pins over their max slew or max capacitance at any corner: "kind pin" to the worst slack
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set violators [dict create]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {[string match *VIOLATED* $line]} {
            if {$kind eq "" || ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
                error "eco power: unparsed line in the limit report: $line"
            }
            set key "$kind $pin"
            if {![dict exists $violators $key] || $slack < [dict get $violators $key]} {
                dict set violators $key $slack
            }
        }
    }
    return $violators
}

proc broken_limits {before} {
    set broken {}
    dict for {key slack} [limit_violators] {
        if {![dict exists $before $key] || $slack < [dict get $before $key] - 0.001} {
            lappend broken [lindex $key 1]
        }
    }
    return $broken
}

# cells on the net of a pin, and the cells driving the inputs of its driver
proc net_cells {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports $name]
    }
    set cells {}
    foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        set inst [sta::sta_to_db_inst [$net_pin instance]]
        lappend cells [$inst getName]
        if {[$net_pin is_driver]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {[$driver getIoType] eq "OUTPUT"} {
                        lappend cells [[$driver getInst] getName]
                    }
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# instances on the paths to an endpoint that end under the floor
proc path_cells {name min_max floor} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports $name]
    }
    set cells {}
    foreach end [find_timing_paths -path_delay $min_max -to $pin -group_path_count 20 -endpoint_path_count 20 \
                     -unique_paths_to_endpoint -slack_max $floor] {
        foreach path_pin [[$end path] pins] {
            if {![$path_pin is_top_level_port]} {
                lappend cells [[sta::sta_to_db_inst [$path_pin instance]] getName]
            }
        }
    }
    return [lsort -unique $cells]
}

proc swap_master {inst master} {
    if {![$inst swapMaster $master]} {
        error "eco power: [$inst getName] could not take [$master getName]"
    }
}

# Batches are undone path by path until no endpoint is broken. A broken path with no cell of the
# batch on it was slowed through its loads, so the batch's cells on the nets of the path go back.
proc settle_batch {batch_name modes} {
    upvar $batch_name batch
    global power_margin hold_target before_setup before_hold before_limits
    set block [ord::get_db_block]
    set undone 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set broken {}
        foreach {min_max limit before} [list max $power_margin $before_setup($modes) min $hold_target $before_hold($modes)] {
            foreach item [broken_endpoints $min_max $limit $before] {
                lappend broken [list $min_max {*}$item]
            }
        }
        set over [broken_limits $before_limits($modes)]
        if {![llength $broken] && ![llength $over]} {
            return $undone
        }
        set back {}
        foreach name $over {
            set own [lmap cell [net_cells $name] {if {[dict exists $batch $cell]} {set cell} else continue}]
            if {![llength $own]} {
                error "eco power: $name is over its slew or capacitance limit with no swapped cell near it"
            }
            lappend back {*}$own
        }
        foreach item $broken {
            lassign $item min_max name floor
            set cells [path_cells $name $min_max $floor]
            set own [lmap cell $cells {if {[dict exists $batch $cell]} {set cell} else continue}]
            if {![llength $own]} {
                foreach cell $cells {
                    set inst [$block findInst $cell]
                    foreach iterm [$inst getITerms] {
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
            }
            if {![llength $own]} {
                error "eco power: $name is [expr {$min_max eq "max" ? "setup" : "hold"}] short with no swapped cell near its paths"
            }
            lappend back {*}$own
        }
        foreach cell [lsort -unique $back] {
            swap_master [$block findInst $cell] [dict get $batch $cell]
            dict unset batch $cell
            dict set ::power_rejected $cell 1
            incr undone
        }
    }
    error "eco power: endpoints still broken after 20 passes of undoing swaps"
}

# setup at slow, then hold at every corner
set figure_labels [list "setup WNS, slow"]
foreach corner $::env(CORNERS) {
    lappend figure_labels "hold WNS, $corner"
}

proc timing_figures {} {
    set figures [list [lindex [scene_slack slow max] 0]]
    foreach corner $::env(CORNERS) {
        lappend figures [lindex [scene_slack $corner min] 0]
    }
    return $figures
}

# candidates and their twins
set swaps [dict create]
set power_classes [dict create]
set power_original [dict create]
set twins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set class [power_class $inst]
    dict set power_classes $inst $class
    if {$class ne "fixed" && [flavour $master] eq "RVT"} {
        dict incr swaps "$class RVT RVT"
    }
    if {$class eq "fixed" || [flavour $master] ni {LVT SLVT}} {
        continue
    }
    set name [$master getName]
    if {![dict exists $twins $name]} {
        set twin [$db findMaster [regsub {_(L|SL)$} $name _R]]
        if {$twin eq "NULL"} {
            error "eco power: no RVT twin of $name"
        }
        if {![same_footprint $master $twin]} {
            error "eco power: [$twin getName] differs from $name in outline or pins"
        }
        dict set twins $name $twin
    }
    dict set power_original [$inst getName] $master
}
if {![dict size $power_original]} {
    error "eco power: no LVT or SLVT cell to swap"
}

# before, in both modes: eco.tcl leaves scan_en held at 0
# each pass of the stage has its report
set power_report [open $::env(REPORTS_DIR)/[expr {$::eco_pass eq "clock" ? "6_eco_power_clock.rpt" : "6_eco_power.rpt"}] w]
set leakage_before [dict create]
foreach corner $::env(CORNERS) {
    dict set leakage_before $corner [cell_leakage $corner]
}
set class_before [class_leakage $power_classes slow]
set share_before [slvt_share]
foreach modes {scan_en_0 scan_en_free} {
    if {$modes eq "scan_en_free"} {
        unset_case_analysis [get_ports scan_en]
    }
    set timing_before($modes) [timing_figures]
    set before_setup($modes) [endpoints_under max $power_margin]
    set before_hold($modes) [endpoints_under min $hold_target]
    set before_limits($modes) [limit_violators]
}

# batches, scan_en free, which also times the scan hops
set power_rejected [dict create]
set step_lines {}
foreach step $power_steps {
    set batch [dict create]
    dict for {name master} $power_original {
        set inst [$block findInst $name]
        if {[dict exists $power_rejected $name] || [flavour [$inst getMaster]] eq "RVT"} {
            continue
        }
        if {[setup_room $inst] >= $step} {
            dict set batch $name [$inst getMaster]
        }
    }
    dict for {name master} $batch {
        swap_master [$block findInst $name] [dict get $twins [$master getName]]
    }
    set undone [settle_batch batch scan_en_free]
    lappend step_lines [format "%8.1f %9d %8d %8d  %s" $step [expr {[dict size $batch] + $undone}] $undone [dict size $batch] \
        [join [lmap value [timing_figures] {format %7.1f $value}] " "]]
    puts [format "eco power: step %.1f ps, %d swapped, %d undone, %.1f min" $step [dict size $batch] $undone \
        [expr {([clock milliseconds] - $power_start) / 60000.0}]]
}

# SLVT cells that RVT did not fit try LVT
set batch [dict create]
dict for {name master} $power_original {
    set inst [$block findInst $name]
    if {[flavour [$inst getMaster]] eq "SLVT" && [setup_room $inst] >= [lindex $power_steps end]} {
        set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
        if {$twin eq "NULL" || ![same_footprint $master $twin]} {
            continue
        }
        dict set batch $name $master
        swap_master $inst $twin
    }
}
set undone [settle_batch batch scan_en_free]

# sign-off mode, scan_en held at 0: paths it times are a subset, so this rarely undoes a swap
set_case_analysis 0 [get_ports scan_en]
set batch [dict create]
dict for {name master} $power_original {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
        dict set batch $name $master
    }
}
set undone_case [settle_batch batch scan_en_0]
if {$undone_case} {
    unset_case_analysis [get_ports scan_en]
    settle_batch batch scan_en_free
    set_case_analysis 0 [get_ports scan_en]
}

# after
foreach modes {scan_en_0 scan_en_free} {
    if {$modes eq "scan_en_free"} {
        unset_case_analysis [get_ports scan_en]
    }
    set timing_after($modes) [timing_figures]
    set limits_after($modes) [limit_violators]
}
set_case_analysis 0 [get_ports scan_en]
set leakage_after [dict create]
foreach corner $::env(CORNERS) {
    dict set leakage_after $corner [cell_leakage $corner]
}
set class_after [class_leakage $power_classes slow]
set share_after [slvt_share]
if {$share_after > $slvt_limit} {
    error [format "eco power: SLVT on %.1f%% of cells, over %.0f%%" [expr {100 * $share_after}] [expr {100 * $slvt_limit}]]
}

# swaps by class and flavour
dict for {name master} $power_original {
    set inst [$block findInst $name]
    set class [dict get $power_classes $inst]
    set move "[flavour $master] [flavour [$inst getMaster]]"
    dict incr swaps "$class $move"
}

set minutes [expr {([clock milliseconds] - $power_start) / 60000.0}]
puts $power_report "leakage recovery on the routed database, [dict size $power_original] LVT and SLVT cells that may change flavour"
puts $power_report [format "\n%-50s %10s %10s" "" before after]
foreach corner $::env(CORNERS) {
    puts $power_report [format "%-50s %10.4f %10.4f" "standard-cell leakage, $corner (mW)" \
        [dict get $leakage_before $corner] [dict get $leakage_after $corner]]
}
foreach modes {scan_en_free scan_en_0} {
    set label [expr {$modes eq "scan_en_free" ? "scan_en free" : "scan_en at 0"}]
    foreach what $figure_labels before $timing_before($modes) after $timing_after($modes) {
        puts $power_report [format "%-50s %10.1f %10.1f" "$what, $label (ps)" $before $after]
    }
}
foreach modes {scan_en_free scan_en_0} {
    set label [expr {$modes eq "scan_en_free" ? "scan_en free" : "scan_en at 0"}]
    puts $power_report [format "%-50s %10d %10d" "pins over max slew or capacitance, $label" \
        [dict size $before_limits($modes)] [dict size $limits_after($modes)]]
}
puts $power_report [format "%-50s %9.2f%% %9.2f%%" "SLVT share of standard cells" [expr {100 * $share_before}] [expr {100 * $share_after}]]

puts $power_report [format "\n%-10s %12s %12s" "class" "slow before" "slow after"]
foreach class {flop logic buffer hold tie fixed} {
    puts $power_report [format "%-10s %9.4f mW %9.4f mW" $class [dict get $class_before $class] [dict get $class_after $class]]
}

puts $power_report [format "\n%-10s %9s %9s %9s %9s %9s %9s %9s" class "LVT>RVT" "LVT kept" "SLVT>RVT" "SLVT>LVT" "SLVT kept" "RVT kept" "total"]
set total_rvt 0
foreach class {flop logic buffer hold tie} {
    set row {}
    foreach move {"LVT RVT" "LVT LVT" "SLVT RVT" "SLVT LVT" "SLVT SLVT" "RVT RVT"} {
        set key "$class $move"
        lappend row [expr {[dict exists $swaps $key] ? [dict get $swaps $key] : 0}]
    }
    incr total_rvt [expr {[lindex $row 0] + [lindex $row 2]}]
    puts $power_report [format "%-10s %9d %9d %9d %9d %9d %9d %9d" $class {*}$row [tcl::mathop::+ {*}$row]]
}

puts $power_report "\nsteps, scan_en free: room, cells swapped, undone, kept, [join $figure_labels {, }] (ps)"
puts $power_report [join $step_lines \n]
puts $power_report [format "undone in sign-off mode, scan_en at 0: %d" $undone_case]
puts $power_report [format "run time %.1f min" $minutes]
close $power_report

set fast_index [expr {1 + [lsearch -exact $::env(CORNERS) fast]}]
set slow_before [dict get $leakage_before slow]
set slow_after [dict get $leakage_after slow]
puts [format "eco power: leakage at slow %.3f -> %.3f mW (%.0f%%), %d cells to RVT, setup WNS at slow %.1f -> %.1f ps (scan_en free), %.1f -> %.1f ps (scan_en at 0), hold WNS at fast %.1f -> %.1f ps, SLVT %.2f%%, %.1f min" \
    $slow_before $slow_after [expr {100 * $slow_after / $slow_before}] $total_rvt \
    [lindex $timing_before(scan_en_free) 0] [lindex $timing_after(scan_en_free) 0] \
    [lindex $timing_before(scan_en_0) 0] [lindex $timing_after(scan_en_0) 0] \
    [lindex $timing_before(scan_en_free) $fast_index] [lindex $timing_after(scan_en_free) $fast_index] \
    [expr {100 * $share_after}] $minutes]
