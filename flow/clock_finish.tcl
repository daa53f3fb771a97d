source [file join [file dirname [info script]] clock_lib.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Root gates straight on the clock port beside them. The tree builder drives them from its tree
# of gate sinks, which starts in the middle of the core and costs about 150 ps.
set port_net [[$block findBTerm clk] getNet]
foreach name {u_gate_front.u_cell u_gate_mem.u_cell} {
    set clock [[$block findInst $name] findITerm CLK]
    set net [$clock getNet]
    $clock disconnect
    $clock connect $port_net
    while {$net ne $port_net && [llength [$net getITerms]] == 1} {
        set buffer [[driver_pin $net] getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# The tree builder makes the delay chains of the free side from its one clock buffer. Every
# stage but the last drives only the next one, and a BUFx12 there spends its power on its own
# output, so those stages become BUFx4.
set chain_buffer [[ord::get_db] findMaster $::env(PDV_CHAIN_BUFFER)]
set downsized 0
foreach chain [free_chains $port_net] {
    foreach inst [lrange $chain 0 end-1] {
        $inst swapMaster $chain_buffer
        incr downsized
    }
}
puts "$downsized chain stages down to [$chain_buffer getName]"

# latencies of the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder sizes the delay chains of the free side for root gates at the end of its
# own gate tree. Each chain now loses stages (or gains them) until the free registers below it
# meet the mean of the gated registers within half a stage.
set groups [register_groups $block]
balance_free_chains $port_net $groups 3 balance {estimate_parasitics -placement}
set stage [mean [lmap chain [free_chains $port_net] {chain_stage $chain}]]

# Leaf trim. The tree builder leaves some leaf nets of each subtree 25 to 30 ps before the others,
# and paths from them into another subtree then exceed the 40 ps skew budget of the specification
# (run route-3: front leaves at 271 ps against a front mean of 299 ps launched into free registers
# at 315 ps, mem leaves at 284 ps captured from front registers at 333 ps). The leaves are ranked
# by the mean arrival of their registers, and the median of all clk leaves as built is the
# reference. Each leaf more than PDV_LEAF_BAND ps before it gets one more buffer stage ahead of its
# registers, in up to two rounds.
set band $::env(PDV_LEAF_BAND)
set register_pins [concat {*}[dict values $groups]]
set leaves [lsort -real -index 1 [leaf_means $register_pins]]
set reference [lindex $leaves [expr {[llength $leaves] / 2}] 1]
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
    set count 0
    foreach leaf $leaves {
        lassign $leaf net arrival members
        if {$reference - $arrival <= $band} {
            break
        }
        leaf_stage $net $members $clock_buffer trim_[incr trimmed]
        incr count
    }
    puts [format "leaf trim round %d: %d leaves, reference %.1f ps, earliest %.1f ps, latest %.1f ps, %d leaves given a stage" \
              $round [llength $leaves] $reference [lindex $leaves 0 1] [lindex $leaves end 1] $count]
    estimate_parasitics -placement
    set leaves [lsort -real -index 1 [leaf_means $register_pins]]
    if {!$count} {
        break
    }
}
puts [format "leaf trim: earliest %.1f ps, latest %.1f ps after %d stages" [lindex $leaves 0 1] [lindex $leaves end 1] $trimmed]

# Each macro clock pin gets a buffer of its own in the channel, fed from the memory gate's
# ungated tree through enough stages to match the registers that drive and take the pins it
# clocks. Read clocks aim one stage earlier, for the read path and read side hold. Write clocks
# stay with the bank registers, because the write port ends the one-cycle bypass loop.
set mem_root [[[$block findInst u_gate_mem.u_cell] findITerm GCLK] getNet]
set mem_nets [buffered_clock_nets $mem_root]

set ::pdv_macro_buffers 0
set taps [tap_arrivals $mem_nets]
set macro_pins {}
foreach pin [macro_clock_pins $block] {
    if {[$pin getNet] ne "NULL"} {
        continue
    }
    set macro [$pin getInst]
    set name [[$pin getMTerm] getName]
    set registers [neighbour_registers $macro [dict get {rclk r* wclk w* clk *} $name]]
    if {![llength $registers]} {
        error "no registers beside [pin_name $pin]"
    }
    set target [mean [lmap register $registers {clock_arrival $register}]]
    if {$name eq "rclk"} {
        set target [expr {$target - $stage}]
    }

    set macro_box [$macro getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(1.5 * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - [$clock_buffer getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }

    set choice [choose_tap $taps $target $stage [expr {2 * $stage}] $x $y]
    drive_macro_clock $pin {*}$choice $x $y
    lappend macro_pins [list $pin $target $x $y $choice]
}

# The buffer on a macro pin is slower than a chain stage and each new load moves the taps, so
# the taps are chosen again from the delays seen.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set taps [tap_arrivals $mem_nets]
    set changed 0
    foreach index [lsearch -all $macro_pins *] {
        lassign [lindex $macro_pins $index] pin target x y choice
        lassign $choice tap stages
        set delay [expr {[clock_arrival $pin] - [clock_arrival [driver_pin $tap]] - $stages * $stage}]
        set better [choose_tap $taps $target $stage $delay $x $y]
        if {$better ne $choice} {
            undrive_macro_clock $pin
            drive_macro_clock $pin {*}$better $x $y
            lset macro_pins $index 4 $better
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
estimate_parasitics -placement
foreach entry $macro_pins {
    lassign $entry pin target
    puts [format "%-48s %6.1f ps for %6.1f ps" [pin_name $pin] [clock_arrival $pin] $target]
}
# Late branches. The tree builder underrates a leaf gate with a tree of its own below it, and
# pads its branch with delay buffers, so every register behind it comes 20 to 45 ps after the
# median (run route-6: the bank 2 and scatter-combine gates of the mem subtree, 370 to 376 ps
# against a mean of 332 ps). The macro clock buffers then load the taps of the mem subtree and
# make some of its ungated leaves late as well, so this step follows them. A branch (a leaf gate
# with all its registers, or else a leaf buffer) whose registers are more than PDV_LEAF_BAND ps
# after the reference moves to the input of the buffer above it, as long as that does not take
# it more than the band before the reference, or else that buffer is upsized. Each move loads
# the net above, so a second round made other leaves later (run cts-6), and there is one round.
set wide_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set skipped 0
for {set round 0} {$round < 1} {incr round} {
    set branches [dict create]
    foreach pin $register_pins {
        set root [branch_root $pin]
        if {$root ne ""} {
            dict lappend branches $root $pin
        }
    }
    set count 0
    dict for {root members} $branches {
        set arrival [mean [lmap pin $members {clock_arrival $pin}]]
        if {$arrival - $reference <= $band} {
            continue
        }
        set driver [driver_pin [$root getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set stage [expr {[clock_arrival $driver] - [clock_arrival [[$driver getInst] findITerm A]]}]
        if {$arrival - $stage >= $reference - $band} {
            skip_stage $root
            incr count
            continue
        }

        # A stage too slow to skip is mostly load, often the macro clock buffers on its net, so
        # its buffer is upsized instead.
        set buffer [$driver getInst]
        if {[[$buffer getMaster] getName] eq [$clock_buffer getName]} {
            $buffer swapMaster $wide_buffer
            incr count
        }
    }
    incr skipped $count
    estimate_parasitics -placement
    set leaves [lsort -real -index 1 [leaf_means $register_pins]]
    puts [format "late branches round %d: %d branches moved up one stage or given a wider buffer, earliest %.1f ps, latest %.1f ps" \
              $round $count [lindex $leaves 0 1] [lindex $leaves end 1]]
    if {!$count} {
        break
    }
}

detailed_placement

# trunk rule on every tree net above the leaves
set roots [list [[$block findBTerm clk] getNet] $mem_root [[[$block findInst u_gate_front.u_cell] findITerm GCLK] getNet]]
set trunk_rule [$block findNonDefaultRule pdv_trunk]
set trunk 0
foreach root $roots {
    foreach net [buffered_clock_nets $root] {
        set leaf 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getIoType] eq "INPUT" && ([$master isBlock] || [string match SDF* [$master getName]])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            $net setNonDefaultRule $trunk_rule
            incr trunk
        }
    }
}
puts "trunk rule on $trunk clock nets"

# scan chains leaf by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# The scan_en tree that placement buffers is about 1.8 ns deep at SS (run route-6), which its
# scan enables can take in a 5 ns shift period but scan_out cannot: scan_en to scan_out[15]
# missed by 150 ps in shift. Each scan_out gate takes scan_en from the top of the tree instead,
# and sits beside its port.
set scan_en_net [[$block findBTerm scan_en] getNet]
while 1 {
    set loads [lmap iterm [$scan_en_net getITerms] {if {[$iterm getIoType] eq "INPUT"} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set scan_en_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set chain 0} {$chain < $::env(PDV_SCAN_CHAINS)} {incr chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $scan_en_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
}

# timing with the tree, port budgets from the mean arrival
set ::clock_tree_built 1
source $::env(PDV_FUNC_SDC)
estimate_parasitics -placement

# Hold on the shift paths of 7,472 scan flops takes more buffers than the repair allows by default.
repair_timing_helper -max_buffer_percent 30
puts "hold mended with [mend_hold $::env(HOLD_SLACK_MARGIN) hold_mend] buffers"
detailed_placement
check_placement -verbose

limit_fast_vt $block $::env(PDV_SLVT_SHARE)
pdv_stage_report $block $::env(REPORTS_DIR)/4_pdv_cts.rpt cts
