# Late clock branches on the routed database, sourced by eco.tcl in its clock pass with the
# extracted parasitics read.
#
# The clock tree stage trims leaves and late branches on placement estimates, which rate long
# clock wires low. Two kinds of branch come out late once routed. In route-21 the three leaf gates
# of the result queue's record slots hung from a buffer that a leaf buffer 80 um away drove, and
# their registers came 51 ps after the mean of every clk register at SS, against the
# specification's 40 ps budget between subtrees. The route stage gives the registers of a leaf
# that spread too far a buffer of their own at their centre (route_checks.tcl), fed from the leaf
# over that distance: in route-23 the split buffer of two of the result queue's port registers sat
# 78 um from its leaf, and they came 54.5 ps from the mean of the port registers against the 50 ps
# bar of sign-off. Each leaf gate or split buffer whose registers are more than PDV_LEAF_BAND ps
# after the mean of the clk registers moves to the clock net of the same subtree whose driver
# lies within PDV_ECO_CLOCK_REACH um and whose arrival comes closest to taking the lateness away.
# A buffer left without a load goes. The nets that changed are routed again and the block is
# extracted again.
source [file join $::eco_flow_dir clock_lib.tcl]

set band $::env(PDV_LEAF_BAND)
set reach [expr {$::env(PDV_ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]

proc tree_root {subtree} {
    set block [ord::get_db_block]
    switch $subtree {
        free { return [[$block findBTerm clk] getNet] }
        front { return [[[$block findInst u_gate_front.u_cell] findITerm GCLK] getNet] }
        mem { return [[[$block findInst u_gate_mem.u_cell] findITerm GCLK] getNet] }
    }
    error "eco clock: no tree for subtree $subtree"
}

proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# the clock pins of leaf gates and split buffers, each with the registers behind it
proc movable_branches {} {
    set groups [register_groups [ord::get_db_block]]
    set pins [concat {*}[dict values $groups]]
    set reference [mean [lmap pin $pins {clock_arrival $pin}]]
    set branches [dict create]
    foreach pin $pins {
        set root [branch_root $pin]
        if {$root eq ""} {
            continue
        }
        set inst [$root getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_split_* [$inst getName]]} {
            dict lappend branches $root $pin
        }
    }
    return [list $reference $branches]
}

# arrivals are read as pin properties, which need the timing graph built first
worst_of max
lassign [movable_branches] reference branches
puts $report [format "clock: %d leaf gates and split buffers, mean clk register arrival %.1f ps, band %.1f ps" \
    [dict size $branches] $reference $band]

set moves {}
dict for {root members} $branches {
    set arrival [mean [lmap pin $members {clock_arrival $pin}]]
    set late [expr {$arrival - $reference}]
    if {$late <= $band} {
        continue
    }
    set gate [$root getInst]
    set gate_arrival [clock_arrival $root]
    set goal [expr {$gate_arrival - $late}]
    lassign [$gate getLocation] x y

    set best ""
    set best_error Inf
    foreach net [buffered_clock_nets [tree_root [clock_subtree $root]]] {
        set driver [driver_pin $net]
        if {$net eq [$root getNet] || $driver eq "" || [drives_macro $net]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
            continue
        }
        set tap [clock_arrival $driver]
        if {$tap > $gate_arrival - $band} {
            continue
        }
        if {abs($tap - $goal) < $best_error} {
            set best $net
            set best_error [expr {abs($tap - $goal)}]
            set best_arrival $tap
        }
    }
    if {$best eq ""} {
        puts $report [format "clock: %-32s %3d registers %5.1f ps late, no clock net within reach" \
            [$gate getName] [llength $members] $late]
        continue
    }
    puts $report [format "clock: %-32s %3d registers %5.1f ps late, to %s (driver %.1f ps)" \
        [$gate getName] [llength $members] $late [$best getName] $best_arrival]
    lappend moves [list $root $best $members $arrival $gate_arrival $best_arrival]
}
flush $report

if {[llength $moves]} {
    remove_fillers
    source [file join $::eco_flow_dir route_prepare.tcl]
    global_route -start_incremental

    set changed [dict create]
    foreach move $moves {
        lassign $move root net members arrival gate_arrival tap_arrival
        set old [$root getNet]
        $root disconnect
        $root connect $net
        dict set changed [$net getName] $net
        set driver [driver_pin $old]
        if {[llength [$old getITerms]] == 1 && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            dict unset changed [$old getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            dict set changed [$input getName] $input
        } else {
            dict set changed [$old getName] $old
        }
    }

    # filler_placement reuses the cells of the placer's last read of the block, which the fill
    # check of the hold round made with the fill in, so it saw every site taken and placed none
    # (eco-clock-3). A detailed placement with every cell locked reads the block again, without
    # the fill and without the buffers taken out above.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    eco_reroute [dict values $changed] clock

    foreach move $moves {
        lassign $move root net members arrival gate_arrival tap_arrival
        puts $report [format "clock: %-32s %3d registers %6.1f -> %6.1f ps, gate %6.1f -> %6.1f ps on %s (driver %.1f ps)" \
            [[$root getInst] getName] [llength $members] $arrival [mean [lmap pin $members {clock_arrival $pin}]] \
            $gate_arrival [clock_arrival $root] [$net getName] $tap_arrival]
    }
    lassign [movable_branches] reference branches
    puts $report [format "clock: %d branches moved, %d nets routed again, mean clk register arrival %.1f ps" \
        [llength $moves] [dict size $changed] $reference]
} else {
    puts $report "clock: no branch beyond the band"
}
flush $report
