set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set db $::env(PDV_CHECK_DB)
set spef $::env(PDV_CHECK_SPEF)
set activity $::env(PDV_POWER_ACTIVITY)
set work $::env(PDV_BREAKDOWN_WORK)
set corner [expr {[info exists ::env(PDV_POWER_CORNER)] ? $::env(PDV_POWER_CORNER) : "tt"}]
set tolerance 0.001
set least_annotated 0.99

proc say {message} {
    puts "power-breakdown: $message"
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

switch $corner {
    tt { set tag TT }
    ss { set tag SS }
    default { stop "unknown corner $corner, give tt or ss" }
}
foreach file [list $db $spef $activity/stream.saif $activity/stream_start.saif] {
    if {![file isfile $file]} {
        stop "no file $file"
    }
}
file mkdir $work

# {duration_ps {net {high_ps toggles}}} of the design's scope. Every line must be understood and
# every scope closed, so that a cut or damaged file stops the check.
proc read_saif_nets {file} {
    set stream [open $file]
    set scope {}
    set closed 0
    set number 0
    set duration ""
    set scale 1.0
    set nets {}
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} continue
        if {$closed} {
            stop "[file tail $file] goes on after its end, line $number"
        }
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend scope $name
        } elseif {$line in {(SAIFILE (NET}} {
            lappend scope [string range $line 1 end]
        } elseif {$line eq ")"} {
            if {![llength $scope]} {
                stop "[file tail $file] closes a scope it never opened, line $number"
            }
            set scope [lrange $scope 0 end-1]
            set closed [expr {![llength $scope]}]
        } elseif {[regexp {^\(TIMESCALE (\d+)\s*(ps|ns)\)$} $line -> value unit]} {
            set scale [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)$} $line]} {
        } elseif {[lindex $scope end] eq "NET"
                  && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high toggles]} {
            if {$scope eq {SAIFILE pdv_power_top tb dut NET}} {
                dict set nets [string map {\\[ [ \\] ]} $name] [list [expr {$high * $scale}] $toggles]
            }
        } else {
            stop "[file tail $file] line $number not understood: [string range $line 0 80]"
        }
    }
    close $stream
    if {!$closed} {
        stop "[file tail $file] ends inside [join [lrange $scope 1 end] /], the file is cut short"
    }
    if {$duration eq "" || ![dict size $nets]} {
        stop "[file tail $file] holds no activity of the design"
    }
    return [list [expr {$duration * $scale}] $nets]
}

lassign [read_saif_nets $activity/stream.saif] window_end stream_nets
lassign [read_saif_nets $activity/stream_start.saif] window_start start_nets
set window [expr {($window_end - $window_start) * 1e-12}]
if {$window <= 0} {
    stop "stream window ends before it starts"
}

read_db $db
set block [ord::get_db_block]

# libraries of the corner, in the flavours that the database holds
suppress_message STA 1212
set libraries {}
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|SL|R)_} [$lib getName] -> flavour]} continue
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
if {![llength $libraries]} {
    stop "the database holds no standard cell library of the kit"
}

# The kit has one view of each SRAM macro, so both corners read the same one.
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach file $libraries {
    if {![file isfile $file]} {
        stop "no Liberty file $file"
    }
    read_liberty $file
}

unset -nocomplain ::env(PDV_SCAN_EN_FREE)
source $root/constraints/pdv_func.sdc

# clocks as in the idle-power check
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 1} {
    say "clock tree not built, clk drives $direct flops directly, clocks ideal"
} else {
    set_propagated_clock [all_clocks]
}

sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
if {[set strangers [regexp -all { not found} $messages]]} {
    stop "$spef does not belong to the database, $strangers names not found"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "no parasitic annotation report"
}
set nets [llength [$block getNets]]
if {$unannotated > 0.01 * $nets} {
    stop "$unannotated of $nets nets have no parasitics in $spef"
}

# Streaming window's activity, the toggles of the run that ends with the window less those of
# the run that stops at its start, exactly as the idle-power check annotates it. The SS session
# reads it too, because the kit's leakage depends on the state of the inputs and OpenSTA weights
# it by their duty (route-13 leaks 0.713 mW at SS without the activity and 0.756 mW with it).
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
}
set annotated 0
dict for {name figures} $stream_nets {
    lassign $figures high toggles
    if {![dict exists $start_nets $name]} {
        stop "$name is missing from stream_start.saif"
    }
    set toggles [expr {$toggles - [lindex [dict get $start_nets $name] 1]}]
    set net [sta::find_net $name]
    if {$net eq "NULL"} continue
    set density [expr {$toggles / $window}]
    set duty [expr {min(1.0, $high * 1e-12 / $window)}]
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
    }
}
if {![dict exists $stream_nets clk] || ![dict exists $start_nets clk]} {
    stop "no activity of clk in the streaming window"
}
set toggles [expr {[lindex [dict get $stream_nets clk] 1] - [lindex [dict get $start_nets clk] 1]}]
set expected [expr {2 * $window / ([get_property [get_clocks clk] period] * 1e-12)}]
if {abs($toggles - $expected) > 0.01 * $expected} {
    stop [format "clk toggles %d times in the streaming window, expected %.0f" $toggles $expected]
}
set share [expr {double($annotated) / $pins}]
say [format "%s, stream window %.1f to %.1f ns, %d of %d pins annotated (%.1f%%)" $tag \
         [expr {$window_start / 1000.0}] [expr {$window_end / 1000.0}] $annotated $pins [expr {100 * $share}]]
if {$share < $least_annotated} {
    stop [format "too few pins annotated, %.0f%% needed" [expr {100 * $least_annotated}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc leaf_name {inst} {
    return [regsub {^.*[^\\]/} [$inst getName] {}]
}

# clock network from the clock ports through buffers, inverters and clock gates, as cell-origin
# walks it
set clock_cells [dict create]
set queue {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[dict exists $clock_cells $inst]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
            dict set clock_cells $inst 1
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
}

proc classify {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        switch $cell {
            fakeregfile_64x64 { return "coverage macros" }
            fakeram7_64x256 { return "reference macros" }
        }
        return ""
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return "physical cells"
    }
    if {[string match ICG* $cell]} {
        return "clock gates"
    }
    if {[regexp {^(SDF|DFF)} $cell]} {
        return flops
    }
    set leaf [leaf_name $inst]
    if {[string match clkload* $leaf]} {
        return [expr {[output_net $inst] eq "NULL" ? "clock tree dummy loads" : ""}]
    }
    if {[dict exists $::clock_cells $inst]} {
        return "clock tree buffers"
    }
    if {[regexp {^hold[0-9]} $leaf] || [regexp {^hold_(eco_)?mend_[0-9]} $leaf]} {
        return "hold buffers"
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        return "other buffers and inverters"
    }
    return logic
}

set classes {
    "coverage macros" "reference macros" flops "clock gates" "clock tree buffers"
    "clock tree dummy loads" "hold buffers" "other buffers and inverters" logic "physical cells"
}
set macro_classes {"coverage macros" "reference macros"}
set flavours {L SL R}

# {cells power leakage} by key
proc add {table key power leakage} {
    upvar #0 $table rows
    lassign [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0.0 0.0}}] count total leak
    dict set rows $key [list [incr count] [expr {$total + $power}] [expr {$leak + $leakage}]]
}

set scene [sta::cmd_scene]
set by_class [dict create]
set by_flavour [dict create]
set by_unit [dict create]
set by_unit_macro [dict create]
set unknown {}
set unreadable {}
set liberty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set class [classify $inst]
    if {$class eq ""} {
        lappend unknown "$name ($cell)"
        continue
    }
    if {$class in $macro_classes} {
        set flavour -
    } elseif {![regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
        lappend unknown "$name ($cell, no known flavour)"
        continue
    }

    # The kit gives tap, fill and decap cells no Liberty view, so they must read zero.
    if {![dict exists $liberty $cell]} {
        dict set liberty $cell [expr {[sta::find_liberty_cell $cell] ne "NULL"}]
    }
    if {![dict get $liberty $cell] && $class ne "physical cells"} {
        lappend unreadable "$name (no Liberty cell $cell)"
        continue
    }
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
        lappend unreadable "$name (not in the timing network)"
        continue
    }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage power
    if {[catch {expr {abs($power) < 1.0 && $leakage >= 0.0 && $leakage < 1.0}} sane] || !$sane} {
        lappend unreadable "$name (power $power, leakage $leakage)"
        continue
    }
    if {$class eq "physical cells" && ($power != 0.0 || $leakage != 0.0)} {
        lappend unreadable "$name (physical cell with power $power)"
        continue
    }

    add by_class $class $power $leakage
    add by_flavour [list $class $flavour] $power $leakage
    if {$class ne "physical cells"} {
        set unit [expr {[regexp {^((?:[^/\\]|\\.)+)/} $name -> prefix] ? [string map {\\ {}} $prefix] : "top"}]
        add [expr {$class in $macro_classes ? "by_unit_macro" : "by_unit"}] $unit $power $leakage
    }
}
if {[llength $unknown]} {
    stop "[llength $unknown] instances of no class: [lrange $unknown 0 4]"
}
if {[llength $unreadable]} {
    stop "power of [llength $unreadable] instances not read: [lrange $unreadable 0 4]"
}

# The classes must add up to the design's power as OpenSTA gives it.
lassign [sta::design_power $scene] internal switching design_leakage design_power
set power 0.0
set leakage 0.0
dict for {class row} $by_class {
    lassign $row count class_power class_leakage
    set power [expr {$power + $class_power}]
    set leakage [expr {$leakage + $class_leakage}]
}
if {$design_power <= 0.0 || $design_leakage <= 0.0} {
    stop "OpenSTA gives the design no power at $tag"
}
foreach {figure sum total} [list power $power $design_power leakage $leakage $design_leakage] {
    set difference [expr {abs($sum - $total) / $total}]
    if {$difference > $tolerance} {
        stop [format "classes add up to %.4f mW of %s at %s, OpenSTA gives %.4f mW (%.3f%% apart)" \
                  [expr {1e3 * $sum}] $figure $tag [expr {1e3 * $total}] [expr {100 * $difference}]]
    }
}
foreach class $classes {
    if {![dict exists $by_class $class]} {
        dict set by_class $class {0 0.0 0.0}
    }
}
foreach class $macro_classes count {8 2} {
    if {[lindex [dict get $by_class $class] 0] != $count} {
        stop "[lindex [dict get $by_class $class] 0] $class, the floorplan has $count"
    }
}

foreach unit [dict keys $by_unit_macro] {
    if {![dict exists $by_unit $unit]} {
        stop "macros in $unit, a unit with no standard cells"
    }
}

proc sum_rows {table keys} {
    set total {0 0.0 0.0}
    foreach key $keys {
        set total [lmap a $total b [dict get $table $key] {expr {$a + $b}}]
    }
    return $total
}
set standard_classes [lrange $classes 2 end]
set standard [sum_rows $by_class $standard_classes]
set macros [sum_rows $by_class $macro_classes]

# rows of this corner, power and leakage in mW
set rows [open $work/breakdown_$corner.tsv w]
proc row {table name subset figures} {
    lassign $figures count power leakage
    puts $::rows [format "%s\t%s\t%s\t%s\t%d\t%s\t%.7g" $::corner $table $name $subset $count \
                      [expr {$::corner eq "tt" ? [format %.7g [expr {1e3 * $power}]] : "-"}] [expr {1e3 * $leakage}]]
}
foreach class $classes {
    row class $class all [dict get $by_class $class]
    foreach flavour [expr {$class in $macro_classes ? "-" : $flavours}] {
        set key [list $class $flavour]
        row flavour $class $flavour [expr {[dict exists $by_flavour $key] ? [dict get $by_flavour $key] : {0 0.0 0.0}}]
    }
}
if {$corner eq "tt"} {
    foreach unit [lsort -dictionary [dict keys $by_unit]] {
        row unit $unit cells [dict get $by_unit $unit]
    }
    foreach unit [lsort -dictionary [dict keys $by_unit_macro]] {
        row unit $unit macros [dict get $by_unit_macro $unit]
    }
}
row total "standard cells" all $standard
row total macros all $macros
row total "OpenSTA design" all [list [llength [$block getInsts]] $design_power $design_leakage]
close $rows

# tables of this corner
set out [open $work/breakdown_$corner.txt w]
proc line {format args} {
    puts $::out [format $format {*}$args]
}
proc milli {value} {
    return [expr {1e3 * $value}]
}

proc class_line {label count power leakage} {
    if {$::corner eq "tt"} {
        line "%-30s %7d %11.3f %13.5f" $label $count [milli $power] [milli $leakage]
    } else {
        line "%-30s %7d %13.5f" $label $count [milli $leakage]
    }
}

if {$corner eq "tt"} {
    line "Power at TT, streaming window %.1f to %.1f ns" [expr {$window_start / 1000.0}] [expr {$window_end / 1000.0}]
    line ""
    line "%-30s %7s %11s %13s" class cells "power (mW)" "leakage (mW)"
} else {
    line "Leakage at SS, libraries at 0.63 V and 100 C, macros in their only view"
    line ""
    line "%-30s %7s %13s" class cells "leakage (mW)"
}
foreach class $classes {
    class_line $class {*}[dict get $by_class $class]
}
class_line "standard cells" {*}$standard
class_line macros {*}$macros
class_line "OpenSTA design" [llength [$block getInsts]] $design_power $design_leakage

line ""
line "%-30s %-7s %7s %13s" class flavour cells "leakage (mW)"
foreach class $standard_classes {
    foreach flavour $flavours {
        set key [list $class $flavour]
        if {![dict exists $by_flavour $key]} continue
        lassign [dict get $by_flavour $key] count class_power class_leakage
        line "%-30s %-7s %7d %13.5f" $class $flavour $count [milli $class_leakage]
    }
}

if {$corner eq "tt"} {
    line ""
    line "%-26s %7s %11s %13s %7s %11s %13s" unit cells "power (mW)" "leakage (mW)" macros "power (mW)" "leakage (mW)"
    foreach unit [lsort -dictionary [dict keys $by_unit]] {
        lassign [dict get $by_unit $unit] count unit_power unit_leakage
        lassign [expr {[dict exists $by_unit_macro $unit] ? [dict get $by_unit_macro $unit] : {0 0.0 0.0}}] \
            macro_count macro_power macro_leakage
        line "%-26s %7d %11.3f %13.5f %7d %11.3f %13.5f" $unit $count [milli $unit_power] [milli $unit_leakage] \
            $macro_count [milli $macro_power] [milli $macro_leakage]
    }
}
close $out

# The SS session runs after the TT one and puts both into the report.
if {$corner eq "tt"} {
    say [format "TT standard cells %.3f mW, leakage %.5f mW, macros %.3f mW, leakage %.5f mW" \
             [milli [lindex $standard 1]] [milli [lindex $standard 2]] [milli [lindex $macros 1]] [milli [lindex $macros 2]]]
    say "TT done"
    exit 0
}
say [format "SS leakage of standard cells %.5f mW, macros %.5f mW" [milli [lindex $standard 2]] [milli [lindex $macros 2]]]

if {![file isfile $work/breakdown_tt.tsv] || ![file isfile $work/breakdown_tt.txt]} {
    stop "no TT breakdown in $work, the TT session must run first"
}
set stream [open $work/breakdown_tt.tsv]
set tt_rows [split [string trim [read $stream]] \n]
close $stream
set totals [dict create]
foreach line $tt_rows {
    set fields [split $line \t]
    if {[llength $fields] != 7 || [lindex $fields 0] ne "tt"} {
        stop "breakdown_tt.tsv line not understood: $line"
    }
    lassign $fields - table name subset count power_mw leakage_mw
    if {$table eq "total"} {
        dict set totals $name [list $count $power_mw $leakage_mw]
    }
}
foreach name {"standard cells" macros "OpenSTA design"} {
    if {![dict exists $totals $name]} {
        stop "breakdown_tt.tsv has no total of $name"
    }
}
if {[lindex [dict get $totals "OpenSTA design"] 0] != [llength [$block getInsts]]} {
    stop "breakdown_tt.tsv counts [lindex [dict get $totals {OpenSTA design}] 0] instances, the database [llength [$block getInsts]]"
}
lassign [dict get $totals "standard cells"] - tt_power tt_leakage
lassign [dict get $totals macros] - macro_power macro_leakage
set ss_leakage [milli [lindex $standard 2]]

set tsv [open $work/breakdown.tsv w]
puts $tsv "corner\ttable\tname\tsubset\tcells\tpower_mw\tleakage_mw"
foreach file [list $work/breakdown_tt.tsv $work/breakdown_ss.tsv] {
    set stream [open $file]
    puts -nonewline $tsv [read $stream]
    close $stream
}
close $tsv

set report [open $work/breakdown.txt w]
puts $report "Power breakdown of $db"
puts $report "parasitics $spef, activity $activity/stream.saif"
puts $report ""
foreach file [list $work/breakdown_tt.txt $work/breakdown_ss.txt] {
    set stream [open $file]
    puts $report [read $stream]
    close $stream
}
puts $report [format "%-44s %10s" totals mW]
foreach {label value} [list "standard-cell power at TT" $tt_power "standard-cell leakage at TT" $tt_leakage \
                           "standard-cell leakage at SS" $ss_leakage "macro power at TT" $macro_power \
                           "macro leakage at TT" $macro_leakage] {
    puts $report [format "%-44s %10.5f" $label $value]
}
close $report

say [format "PASS, standard cells %.2f mW at TT, leakage %.4f mW at TT and %.4f mW at SS, report in %s" \
         $tt_power $tt_leakage $ss_leakage $work/breakdown.txt]
