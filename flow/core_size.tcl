source [file join [file dirname [info script]] scan_lib.tcl]

# The core is sized from the synthesized netlist for the starting utilization, with every flop
# counted at its scan twin's area, since the swap follows the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

set cell_area 0.0
set swap_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan twin $twin_name is not in the loaded libraries"
        }
        set swap_area [expr {$swap_area + [$twin getWidth] * [$twin getHeight] / $um2 - $area}]
        incr flops
    }
}

# core rectangle
set utilization $::env(PDV_TARGET_UTILIZATION)
set aspect $::env(PDV_ASPECT)
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $swap_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set rows [expr {round($height / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($aspect * $height / $site_width)}]
set width [expr {$sites * $site_width}]

# The margin is a whole number of rows, sites and M4 and M5 tracks, so that macros placed on
# the row grid also sit on the pin tracks.
set margin $::env(PDV_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [open $::env(REPORTS_DIR)/2_core_size.txt w]
puts $report [format "standard cells           %10.1f um2" $cell_area]
puts $report [format "scan swap (%5d flops)   %10.1f um2" $flops $swap_area]
puts $report [format "macros                   %10.1f um2" $macro_area]
puts $report [format "target utilization       %10.3f" $utilization]
puts $report [format "core                     %10.3f x %.3f um (%d rows)" $width $height $rows]
puts $report [format "starting utilization     %10.3f" [expr {($cell_area + $swap_area + $macro_area) / ($width * $height)}]]
puts $report "CORE_AREA $::env(CORE_AREA)"
puts $report "DIE_AREA $::env(DIE_AREA)"
close $report
puts "core size: $width x $height um for $flops flops to swap"
