# Leaf clock buffers come down to the smallest size that keeps the clock pins of their registers
# within PDV_ECO_LEAF_SLEW at the slow corner, on the extracted wires. The tree is built and
# routed with BUFx12 leaves, whose drive most leaves no longer need once the leaves sit at the
# centre of their registers. A smaller leaf has another outline, so its nets are routed again,
# and the stage stops if a clock pin then reads more than PDV_ECO_LEAF_SLEW_MAX.
set leaf_limit $::env(PDV_ECO_LEAF_SLEW)
set leaf_stop $::env(PDV_ECO_LEAF_SLEW_MAX)
set leaf_start [clock milliseconds]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_sizes [lmap name $::env(PDV_ECO_LEAF_SIZES) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco clock: no master $name"
    }
    set master
}]

# register and macro clock pins on the net, or nothing if it drives anything else
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} {
            return {}
        }
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $sinks
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco clock: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set leaves {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $leaf_master} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks]} {
        lappend leaves [list $inst $sinks]
    }
}

# each leaf on its own, largest size first
set slew_before 0.0
set chosen {}
foreach leaf $leaves {
    lassign $leaf inst sinks
    set slew_before [expr {max($slew_before, [worst_slew $sinks])}]
    set kept $leaf_master
    foreach master $leaf_sizes {
        $inst swapMaster $master
        if {[worst_slew $sinks] > $leaf_limit} {
            break
        }
        set kept $master
    }
    $inst swapMaster $leaf_master
    if {$kept ne $leaf_master} {
        lappend chosen [list $inst $kept]
    }
}

set sizes [dict create]
foreach item $chosen {
    dict incr sizes [[lindex $item 1] getName]
}
puts $report [format "clock leaves: %d BUFx12 leaves, %d made smaller (%s), worst register clock pin slew at slow %.1f ps before" \
    [llength $leaves] [llength $chosen] [join [lmap {name count} $sizes {string cat "$count $name"}] {, }] $slew_before]

# The swaps are made again inside the incremental route, so that it sees every changed pin.
if {[llength $chosen]} {
    remove_fillers
    source [file join $::eco_flow_dir route_prepare.tcl]
    global_route -start_incremental
    set nets [dict create]
    foreach item $chosen {
        lassign $item inst master
        $inst swapMaster $master
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    eco_reroute [dict values $nets] clock

    set slew_after 0.0
    foreach leaf $leaves {
        set slew_after [expr {max($slew_after, [worst_slew [lindex $leaf 1]])}]
    }
    puts $report [format "clock leaves: %d nets routed again, worst register clock pin slew at slow %.1f ps after extraction, setup WNS %.1f ps, hold WNS %.1f ps" \
        [dict size $nets] $slew_after [worst_of max] [worst_of min]]
    if {$slew_after > $leaf_stop} {
        error [format "eco clock: a register clock pin reads %.1f ps of slew at slow after routing, over %s ps" $slew_after $leaf_stop]
    }
}
flush $report
puts [format "eco clock: %d of %d leaves smaller, %.1f min" [llength $chosen] [llength $leaves] \
    [expr {([clock milliseconds] - $leaf_start) / 60000.0}]]
