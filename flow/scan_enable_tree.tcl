source [file join [file dirname [info script]] scan_lib.tcl]

# Global placement buffers scan_en for slew alone, 178 buffers in 16 levels and 1.9 ns deep at
# SS in run route-13. That tree goes, and scan_en is rebuilt from its port as a tree of bounded leaves
# made by recursive bisection, with each buffer at the centre of what it drives.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
    error "scan_en drives nothing"
}

# loads below the placement buffers
set old_buffers {}
set old_nets {}
set loads {}
set gates {}
set frontier [list $port_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend old_buffers $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend old_nets $output
                    lappend next $output
                }
            } elseif {[string match INV* $master]} {
                error "inverter [$inst getName] on scan_en"
            } elseif {[string match scan_out_gate_* [$inst getName]]} {
                lappend gates $iterm
            } else {
                set box [$inst getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
    }
    set frontier $next
}
if {![llength $loads]} {
    error "no scan enable found below scan_en"
}
foreach entry $loads {
    [lindex $entry 2] disconnect
}
foreach iterm $gates {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Leaves of at most 32 scan enables within 40 um of half perimeter are driven from their centre,
# and every other buffer drives the parts of a recursive bisection below it. The flow sources
# this file inside a proc, so the procs keep their state in a namespace.
namespace eval ::scan_en_tree {
    variable buffers {}
    variable macros {}
}
set ::scan_en_tree::block $block
set ::scan_en_tree::leaf_fanout 32
set ::scan_en_tree::leaf_span [expr {40 * $dbu}]
set ::scan_en_tree::branch_span [expr {120 * $dbu}]
set ::scan_en_tree::halo [expr {2 * $dbu}]
set ::scan_en_tree::small_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set ::scan_en_tree::core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::scan_en_tree::macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

namespace eval ::scan_en_tree {
    proc span {loads} {
        set xs [lsort -integer [lmap entry $loads {lindex $entry 0}]]
        set ys [lsort -integer [lmap entry $loads {lindex $entry 1}]]
        return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
    }

    proc is_leaf {loads} {
        variable leaf_fanout
        variable leaf_span
        lassign [span $loads] width height
        return [expr {[llength $loads] <= $leaf_fanout && $width + $height <= $leaf_span}]
    }

    proc bisect {loads} {
        lassign [span $loads] width height
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
        set half [expr {[llength $sorted] / 2}]
        return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }

    # Wide parts are only halved, to keep long wires off nets with many loads. Narrower parts are
    # cut until every piece is a leaf or there are eight of them.
    proc parts {loads} {
        variable branch_span
        lassign [span $loads] width height
        if {$width + $height > $branch_span} {
            return [bisect $loads]
        }
        set result [list $loads]
        while {[llength $result] < 8} {
            set largest -1
            set index 0
            foreach part $result {
                if {![is_leaf $part] && ($largest < 0 || [llength $part] > [llength [lindex $result $largest]])} {
                    set largest $index
                }
                incr index
            }
            if {$largest < 0} {
                break
            }
            set result [lreplace $result $largest $largest {*}[bisect [lindex $result $largest]]]
        }
        return $result
    }

    proc centre {loads} {
        set x 0
        set y 0
        foreach entry $loads {
            incr x [lindex $entry 0]
            incr y [lindex $entry 1]
        }
        return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    }

    # A buffer that would land on a macro moves out by the shortest way, to 2 um from its edge
    # and so past the row halo.
    proc legal_centre {x y} {
        variable core
        variable macros
        variable halo
        lassign $core x_min y_min x_max y_max
        set x [expr {max($x_min, min($x_max, $x))}]
        set y [expr {max($y_min, min($y_max, $y))}]
        foreach box $macros {
            lassign $box left bottom right top
            set left [expr {$left - $halo}]
            set bottom [expr {$bottom - $halo}]
            set right [expr {$right + $halo}]
            set top [expr {$top + $halo}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
                continue
            }
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                           [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
        return [list $x $y]
    }

    proc add_buffer {level x y input} {
        variable block
        variable small_buffer
        variable buffers
        set index [llength [lsearch -all -index 0 $buffers $level]]
        set inst [odb::dbInst_create $block $small_buffer scan_en_tree_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_tree_net_${level}_$index]
        lassign [legal_centre $x $y] x y
        $inst setLocation [expr {$x - [$small_buffer getWidth] / 2}] [expr {$y - [$small_buffer getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        lappend buffers [list $level $inst $net]
        return $net
    }

    proc build {loads level input} {
        set net [add_buffer $level {*}[centre $loads] $input]
        if {[is_leaf $loads]} {
            foreach entry $loads {
                [lindex $entry 2] connect $net
            }
            return
        }
        foreach part [parts $loads] {
            build $part [expr {$level + 1}] $net
        }
    }
}

# The root sits under the port and drives the trunk buffer at the centre of the loads. It also
# takes the scan_out gates, and they move next to their ports at the north edge now, where the
# clock tree step puts them, so that the repair sees the root net as it will be.
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_net [::scan_en_tree::add_buffer 0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                  [expr {[$core yMax] - [$::scan_en_tree::small_buffer getHeight] / 2}] $port_net]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach iterm $gates {
    $iterm connect $root_net
    set gate [$iterm getInst]
    regexp {_(\d+)$} [$gate getName] -> chain
    set gate_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [$gate_box xMin] [expr {[$core yMax] - 2 * $row_height}]
}
::scan_en_tree::build $loads 1 $root_net
set buffers $::scan_en_tree::buffers

# Sizes from the slews seen. Every buffer starts at BUFx4, and the driver of a net whose worst
# slew is over the target takes the next size, up to BUFx12. The target leaves the slew margin
# of the repair and a quarter more for routing, so that the repair finds nothing to rebuild.
set sizes [lmap name {BUFx4 BUFx6f BUFx8 BUFx12} {$db findMaster ${name}_ASAP7_75t_L}]
set slew_target [expr {320.0 * (1 - $::env(SLEW_MARGIN) / 100.0) / 1.25}]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set worst 0.0
    set worst_net ""
    foreach entry $buffers {
        lassign $entry level inst net
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
        set size [lsearch $sizes [$inst getMaster]]
        if {$slew > $slew_target && $size < [llength $sizes] - 1} {
            $inst swapMaster [lindex $sizes [expr {$size + 1}]]
            incr resized
        }
    }
    puts [format "scan_en tree round %d: worst slew %.1f ps on %s, %d buffers upsized" $round $worst $worst_net $resized]
    if {!$resized} {
        break
    }
}
if {$worst > $slew_target} {
    error [format "scan_en tree slew %.1f ps on %s over its target of %.1f ps" $worst $worst_net $slew_target]
}

set report [open $::env(REPORTS_DIR)/3_scan_enable_tree.txt w]
puts $report "placement buffers removed     [llength $old_buffers]"
puts $report "scan enables                  [llength $loads]"
puts $report "scan_out gates on the root    [llength $gates]"
puts $report "tree buffers                  [llength $buffers]"
puts $report "levels                        [expr {[tcl::mathfunc::max {*}[lmap entry $buffers {lindex $entry 0}]] + 1}]"
foreach master $sizes {
    set count [llength [lmap entry $buffers {if {[[lindex $entry 1] getMaster] eq $master} {set entry} else continue}]]
    puts $report [format "%-29s %d" [$master getName] $count]
}
puts $report [format "worst slew                    %.1f ps" $worst]
close $report
