# Bands from west to east, each unit listed by its instance name. Cells at the top level
# and in units not listed go to the east band with the control.
set band_units {
    west {u_intake* u_checksum* gen_engine* u_scatter_combine*}
    bank {gen_bank*}
    compare {u_compare* u_ref_path*}
    east {*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign $::env(MACRO_ROWS_HALO_X) halo
set channel $::env(PDV_MACRO_CHANNEL)

# find the macros
set coverage {}
set reference {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64"} {
        if {![regexp {gen_bank\\?\[([0-3])\\?\].*u_buffer([01])} $name -> bank buffer]} {
            error "coverage macro $name has no bank and buffer in its path"
        }
        dict set coverage $buffer $bank $inst
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {u_ref_path.*u_buffer([01])} $name -> buffer]} {
            error "reference macro $name has no buffer in its path"
        }
        dict set reference $buffer $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "unexpected macro $name ($master)"
    }
}
foreach buffer {0 1} {
    if {![dict exists $coverage $buffer] || [dict size [dict get $coverage $buffer]] != 4} {
        error "coverage buffer $buffer does not have four macros"
    }
    if {![dict exists $reference $buffer]} {
        error "reference buffer $buffer is missing"
    }
}
set coverage_master [[dict get $coverage 0 0] getMaster]
set reference_master [[dict get $reference 0] getMaster]
set coverage_width [expr {[$coverage_master getWidth] / double($dbu)}]
set coverage_height [expr {[$coverage_master getHeight] / double($dbu)}]
set reference_width [expr {[$reference_master getWidth] / double($dbu)}]
set reference_height [expr {[$reference_master getHeight] / double($dbu)}]

# cell area of each band, after the scan swap
set band_area [dict create west 0.0 bank 0.0 compare 0.0 east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    set found ""
    foreach {band patterns} $band_units {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                set found $band
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    dict set band_area $found [expr {[dict get $band_area $found] + [$master getWidth] * [$master getHeight] / $um2}]
}

# Logic bands share the width that the macro columns leave in proportion to their area, so
# that they start at the same density. The bands facing macro pins keep their channels.
set coverage_column [expr {$coverage_width + 2 * $halo}]
set reference_column [expr {$reference_width + 2 * $halo}]
set logic_width [expr {$core_width - 2 * $coverage_column - $reference_column}]
set total_area [tcl::mathop::+ {*}[dict values $band_area]]
set minimum [dict create west 0.0 bank [expr {2 * $channel}] compare $channel east 0.0]
set width {}
foreach band {west bank compare east} {
    dict set width $band [expr {max([dict get $minimum $band], $logic_width * [dict get $band_area $band] / $total_area)}]
}
set excess [expr {[tcl::mathop::+ {*}[dict values $width]] - $logic_width}]
foreach band {west compare east} {
    dict set width $band [expr {[dict get $width $band] - $excess * [dict get $band_area $band] / ($total_area - [dict get $band_area bank])}]
}

# column positions, on the site grid from the core edge
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc on_grid {value step} {
    return [expr {$step * round($value / $step)}]
}
set coverage0_x [on_grid [expr {$core_x0 + [dict get $width west] + $halo}] $site_width]
set coverage1_x [on_grid [expr {$coverage0_x + $coverage_width + $halo + [dict get $width bank] + $halo}] $site_width]
set reference_x [on_grid [expr {$coverage1_x + $coverage_width + $halo + [dict get $width compare] + $halo}] $site_width]

# Banks 0 to 3 from south to north. Macros sit on a 2.16 um grid from the die origin, a whole
# number of cell rows and of M4 tracks, so that their pins land on tracks.
set row_pitch [expr {$core_height / 4}]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [on_grid [expr {$core_y0 + $bank * $row_pitch + ($row_pitch - $coverage_height) / 2}] 2.16]
    place_macro -macro_name [[dict get $coverage 0 $bank] getName] -location [list $coverage0_x $y] -orientation MY
    place_macro -macro_name [[dict get $coverage 1 $bank] getName] -location [list $coverage1_x $y] -orientation R0
}

# Reference buffers are stacked in the middle of their column, buffer 0 below, close enough
# for their keep-outs to meet, so that no sliver of rows is left between them.
set stack_pitch [expr {2.16 * ceil($reference_height / 2.16)}]
set stack_y [on_grid [expr {$core_y0 + ($core_height - $stack_pitch - $reference_height) / 2}] 2.16]
set upper_y [expr {$stack_y + $stack_pitch}]
place_macro -macro_name [[dict get $reference 0] getName] -location [list $reference_x $stack_y] -orientation R0
place_macro -macro_name [[dict get $reference 1] getName] -location [list $reference_x $upper_y] -orientation R0

foreach inst [concat [dict values [dict get $coverage 0]] [dict values [dict get $coverage 1]] [dict values $reference]] {
    $inst setPlacementStatus FIRM
}

# band report, from the macros as placed
set report [open $::env(REPORTS_DIR)/2_bands.txt w]
set coverage0_box [[dict get $coverage 0 0] getBBox]
set coverage1_box [[dict get $coverage 1 0] getBBox]
set reference_box [[dict get $reference 0] getBBox]
set edges [list $core_x0]
foreach box [list $coverage0_box $coverage1_box $reference_box] {
    lappend edges [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]
}
lappend edges [expr {$core_x0 + $core_width}]
set index 0
foreach band {west coverage0 bank coverage1 compare reference east} {
    set from [lindex $edges $index]
    set to [lindex $edges [incr index]]
    if {[dict exists $band_area $band]} {
        set density [expr {[dict get $band_area $band] / (($to - $from) * $core_height)}]
        puts $report [format "%-10s %8.2f to %8.2f um  %9.1f um2  starting density %.3f" $band $from $to [dict get $band_area $band] $density]
    } else {
        puts $report [format "%-10s %8.2f to %8.2f um  macros" $band $from $to]
    }
}
close $report
