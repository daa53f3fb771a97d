# Reads a detailed router's violation report against the routed database it was written for, and
# lists for each violation the cells and pin shapes around it: master, orientation, origin, the
# origin's place on the M1 track pitch and on the site pitch, whether the cell is new (its name
# is not in the list of instances of the database before the change), and which of its pins have
# a shape within the search distance. A summary counts the new cells next to violations by
# master, orientation and track phase, against the same counts over every new cell, so that a
# cause in the cells' places shows as a class that the violations favour.
#
# Environment: PDV_ANALYSIS_DB (routed database), PDV_ANALYSIS_DRC (violation report),
# PDV_ANALYSIS_BEFORE (file with one instance name per line, the instances before the change),
# PDV_ANALYSIS_RESULT (report), PDV_ANALYSIS_REACH (search distance in um, default 0.2).
# The analysis fails on a report without violations or with a line it does not parse.

proc say {text} {
    puts "route-violations: $text"
}
proc stop {text} {
    say "FAIL: $text"
    exit 1
}

foreach name {PDV_ANALYSIS_DB PDV_ANALYSIS_DRC PDV_ANALYSIS_BEFORE PDV_ANALYSIS_RESULT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set reach [expr {[info exists ::env(PDV_ANALYSIS_REACH)] ? $::env(PDV_ANALYSIS_REACH) : 0.2}]
foreach file [list $::env(PDV_ANALYSIS_DB) $::env(PDV_ANALYSIS_DRC) $::env(PDV_ANALYSIS_BEFORE)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

read_db $::env(PDV_ANALYSIS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "database $::env(PDV_ANALYSIS_DB)"

set before [dict create]
set handle [open $::env(PDV_ANALYSIS_BEFORE)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne ""} {
        dict set before $line 1
    }
}
close $handle
if {![dict size $before]} {
    stop "the list of instances before the change is empty"
}

# violations: type, sources, box and layer, in the router's format
set violations {}
set handle [open $::env(PDV_ANALYSIS_DRC)]
set current {}
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
        set current [dict create type $type srcs {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        if {![dict size $current]} {
            stop "line $number: sources before a violation type"
        }
        dict set current srcs [string trim $sources]
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        if {![dict size $current]} {
            stop "line $number: a box before a violation type"
        }
        dict set current box [list $x0 $y0 $x1 $y1]
        dict set current layer $layer
        lappend violations $current
        set current {}
    } else {
        stop "line $number does not parse: $line"
    }
}
close $handle
if {![llength $violations]} {
    stop "no violation in $::env(PDV_ANALYSIS_DRC)"
}
say "[llength $violations] violations in $::env(PDV_ANALYSIS_DRC)"

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set m1_pitch 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M1"} {
        set m1_pitch [lindex [$grid getGridX] 1]
        set m1_pitch [expr {$m1_pitch - [lindex [$grid getGridX] 0]}]
        set m1_first [lindex [$grid getGridX] 0]
    }
}
if {!$m1_pitch} {
    stop "no M1 track grid"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# a box of a master, in the placed cell's frame (rows are R0 or MX, and MY and R180 follow)
proc placed_box {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { set xs [list $x0 $x1]; set ys [list $y0 $y1] }
        MX { set xs [list $x0 $x1]; set ys [list [expr {$height - $y1}] [expr {$height - $y0}]] }
        MY { set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]; set ys [list $y0 $y1] }
        R180 { set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]; set ys [list [expr {$height - $y1}] [expr {$height - $y0}]] }
        default { stop "[$inst getName] has orientation [$inst getOrient]" }
    }
    return [list [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
                [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]]
}

# class of a cell's place: master, orientation, and the origin's offset from the M1 tracks
proc place_class {inst} {
    lassign [$inst getOrigin] x y
    set phase [expr {($x - $::m1_first) % $::m1_pitch}]
    return [list [[$inst getMaster] getName] [$inst getOrient] [um $phase]]
}

set out [open $::env(PDV_ANALYSIS_RESULT) w]
puts $out "Violations of $::env(PDV_ANALYSIS_DRC) on $::env(PDV_ANALYSIS_DB), cells within $reach um"
puts $out "M1 pitch [um $m1_pitch] um from [um $m1_first] um, site [um $site_width] um from [um $row_x] um"
set near_new [dict create]
set index 0
foreach violation $violations {
    incr index
    lassign [dict get $violation box] x0 y0 x1 y1
    puts $out ""
    puts $out "$index. [dict get $violation type] on [dict get $violation layer] at ($x0 $y0)-($x1 $y1): [dict get $violation srcs]"
    set lx [expr {round(($x0 - $reach) * $dbu)}]
    set ly [expr {round(($y0 - $reach) * $dbu)}]
    set ux [expr {round(($x1 + $reach) * $dbu)}]
    set uy [expr {round(($y1 + $reach) * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} {
            continue
        }
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        set new [expr {![dict exists $before [$inst getName]]}]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    lassign [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] sx0 sy0 sx1 sy1
                    if {$sx1 < $lx || $sx0 > $ux || $sy1 < $ly || $sy0 > $uy} {
                        continue
                    }
                    lappend pins "[[$iterm getMTerm] getName]/[[$geometry getTechLayer] getName]([um $sx0]-[um $sx1],[um $sy0]-[um $sy1])=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
                }
            }
        }
        lassign [place_class $inst] name orient phase
        puts $out [format "   %s %-40s %-28s %-3s x %s..%s y %s..%s M1 phase %s site %d %s" \
            [expr {$new ? "new" : "old"}] [$inst getName] $name $orient [um [$box xMin]] [um [$box xMax]] \
            [um [$box yMin]] [um [$box yMax]] $phase [expr {([$box xMin] - $row_x) / $site_width}] [join $pins " "]]
        if {$new} {
            dict set near_new [$inst getName] [place_class $inst]
        }
    }
}

# classes of the new cells next to violations against those of every new cell
set all_new [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        dict incr all_new [place_class $inst]
    }
}
set near_count [dict create]
dict for {name class} $near_new {
    dict incr near_count $class
}
puts $out ""
puts $out "New cells by master, orientation and M1 phase: next to a violation / all new"
foreach class [lsort [dict keys $all_new]] {
    set near [expr {[dict exists $near_count $class] ? [dict get $near_count $class] : 0}]
    puts $out [format "   %-28s %-3s %s  %4d / %4d" {*}$class $near [dict get $all_new $class]]
}
close $out
say "[dict size $near_new] new cells next to a violation, of [tcl::mathop::+ 0 {*}[dict values $all_new]] new cells; report $::env(PDV_ANALYSIS_RESULT)"
