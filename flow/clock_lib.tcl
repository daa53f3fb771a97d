proc macro_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {rclk wclk clk}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# The cells that drive a clock pin, from the pin up to the clock port
proc clock_path {clock_pin} {
    set path {}
    set net [$clock_pin getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_pin $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend path $inst
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

proc clock_port {clock_pin} {
    set net [$clock_pin getNet]
    set path [clock_path $clock_pin]
    if {[llength $path]} {
        set last [lindex $path end]
        set input [$last findITerm CLK]
        if {$input eq "NULL"} {
            set input [$last findITerm A]
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# front or mem behind a root gate, free for the core clock port, the name of any other clock
# port, or none
proc clock_subtree {clock_pin} {
    set port [clock_port $clock_pin]
    if {$port eq ""} {
        return none
    }
    foreach inst [clock_path $clock_pin] {
        switch -glob [$inst getName] {
            u_gate_front* {
                return front
            }
            u_gate_mem* {
                return mem
            }
        }
    }
    return [expr {$port eq "clk" ? "free" : $port}]
}

proc is_leaf_gated {clock_pin} {
    foreach inst [clock_path $clock_pin] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest rising arrival over the loaded corners, in ps
proc clock_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# register clock pins of the core clock by group: front, mem, free (behind a leaf gate) and
# free_direct
proc register_groups {block} {
    set groups [dict create front {} mem {} free {} free_direct {}]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        set subtree [clock_subtree $pin]
        if {$subtree eq "free" && ![is_leaf_gated $pin]} {
            set subtree free_direct
        }
        if {[dict exists $groups $subtree]} {
            dict lappend groups $subtree $pin
        }
    }
    return $groups
}

# Registers within a few gates of the given macro pins: in the fan-in of its inputs and the
# fan-out of its outputs
proc neighbour_registers {macro pin_pattern {depth 6}} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getSigType] ne "SIGNAL" || $name in {rclk wclk clk} || ![string match $pin_pattern $name]} {
            continue
        }
        set nets [list [$iterm getNet]]
        set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
        for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} {
                    continue
                }
                set cells {}
                if {$forward} {
                    foreach load [$net getITerms] {
                        if {[$load getIoType] eq "INPUT"} {
                            lappend cells [$load getInst]
                        }
                    }
                } else {
                    set driver [driver_pin $net]
                    if {$driver ne ""} {
                        lappend cells [$driver getInst]
                    }
                }
                foreach inst $cells {
                    set master [$inst getMaster]
                    if {[$master isBlock]} {
                        continue
                    }
                    if {[string match SDF* [$master getName]]} {
                        lappend registers [$inst findITerm CLK]
                        continue
                    }
                    foreach pin [$inst getITerms] {
                        if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq [expr {$forward ? "OUTPUT" : "INPUT"}]} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set nets [lsort -unique $next]
        }
    }
    return [lsort -unique $registers]
}

# clock nets below a root net, through buffers only
proc buffered_clock_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            # the tree builder's dummy loads drive nothing
            if {[$load getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# runs of buffers in the ungated tree whose input nets feed nothing else
proc free_chains {port_net} {
    set stages {}
    foreach net [buffered_clock_nets $port_net] {
        set single [expr {$net eq $port_net || [llength [$net getITerms]] == 2}]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] && $single
                && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend stages $inst
            }
        }
    }
    set chains {}
    foreach inst $stages {
        set driver [driver_pin [[$inst findITerm A] getNet]]
        if {$driver ne "" && [$driver getInst] in $stages} {
            continue
        }
        set chain [list $inst]
        while 1 {
            set next {}
            foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
                if {[$load getInst] ne [lindex $chain end] && [$load getInst] in $stages} {
                    lappend next [$load getInst]
                }
            }
            if {[llength $next] != 1} {
                break
            }
            lappend chain [lindex $next 0]
        }
        if {[llength $chain] > 1} {
            lappend chains $chain
        }
    }
    return $chains
}

# Each delay chain of the free side loses stages (or gains them) until the free registers below
# it meet the mean of the gated registers, less the lead, within half a stage. The estimate
# script runs after each round, and new stages are named PREFIX_N.
proc balance_free_chains {port_net groups rounds prefix estimate {lead 0.0}} {
    set target [expr {[mean [lmap pin [concat [dict get $groups front] [dict get $groups mem]] {clock_arrival $pin}]] - $lead}]
    set free_pins [concat [dict get $groups free] [dict get $groups free_direct]]
    set added 0
    set changed 0
    for {set round 0} {$round < $rounds} {incr round} {
        set moved {}
        set ranked [lmap chain [free_chains $port_net] {list [llength [clock_path [[lindex $chain 0] findITerm A]]] $chain}]
        foreach entry [lsort -integer -index 0 $ranked] {
            set chain [lindex $entry 1]
            set below {}
            set nested 0
            foreach pin $free_pins {
                set path [clock_path $pin]
                if {[lindex $chain end] in $path} {
                    lappend below [clock_arrival $pin]
                    foreach inst $moved {
                        if {$inst in $path} {
                            set nested 1
                        }
                    }
                }
            }
            if {![llength $below] || $nested} {
                continue
            }
            set offset [expr {[mean $below] - $target}]
            set steps [expr {round($offset / [chain_stage $chain])}]
            puts [format "chain of %d stages above %d free registers, %+.1f ps, %+d stages" [llength $chain] [llength $below] $offset [expr {-$steps}]]
            if {$steps != 0} {
                lappend moved [lindex $chain end]
                incr changed [expr {abs($steps)}]
            }
            foreach inst [lrange $chain 0 [expr {min($steps, [llength $chain] - 1) - 1}]] {
                remove_stage $inst
            }
            for {set index 0} {$index < -$steps} {incr index} {
                set chain [linsert $chain 0 [add_stage [lindex $chain 0] ${prefix}_[incr added]]]
            }
        }
        uplevel #0 $estimate
        if {![llength $moved]} {
            break
        }
    }
    return $changed
}

proc chain_stage {chain} {
    set first [clock_arrival [[lindex $chain 0] findITerm Y]]
    set last [clock_arrival [[lindex $chain end] findITerm Y]]
    return [expr {($last - $first) / ([llength $chain] - 1)}]
}

# Takes a buffer out of its chain, its loads going to its input net
proc remove_stage {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Puts a copy of the first buffer of a chain in front of it
proc add_stage {first name} {
    set block [ord::get_db_block]
    set input [$first findITerm A]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block [$first getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc tap_arrivals {nets} {
    set taps {}
    foreach net $nets {
        set driver [driver_pin $net]
        lassign [[$driver getInst] getLocation] x y
        lappend taps [list $net [clock_arrival $driver] $x $y]
    }
    return $taps
}

# tap and stage count whose arrival comes nearest the target, at 0.5 ps per um of distance
proc choose_tap {taps target stage delay x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        for {set stages 0} {$stages <= 4} {incr stages} {
            set cost [expr {abs($arrival + $stages * $stage + $delay - $target) + 0.5 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $stages]
            }
        }
    }
    return [lrange $best 1 2]
}

proc drive_macro_clock {pin tap stages x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set net $tap
    for {set index 0} {$index <= $stages} {incr index} {
        set name clkbuf_macro_[incr ::pdv_macro_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
}

proc undrive_macro_clock {pin} {
    set net [$pin getNet]
    $pin disconnect
    while {$net ne "NULL"} {
        set driver [driver_pin $net]
        if {$driver eq "" || ![string match clkbuf_macro_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# Mean clock arrival of the given register clock pins, by the net that clocks them
proc leaf_means {pins} {
    set leaves [dict create]
    foreach pin $pins {
        dict lappend leaves [$pin getNet] $pin
    }
    set means {}
    dict for {net members} $leaves {
        lappend means [list $net [mean [lmap pin $members {clock_arrival $pin}]] $members]
    }
    return $means
}

# One buffer stage between a leaf net and the given register clock pins on it, placed at their
# centre
proc leaf_stage {net pins master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $pin disconnect
        $pin connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The pin where a register's branch joins the tree: the clock pin of its leaf gate, else the
# input of its leaf buffer
proc branch_root {clock_pin} {
    set path [clock_path $clock_pin]
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_* [$inst getName]]} {
            return [$inst findITerm CLK]
        }
    }
    set leaf [lindex $path 0]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        return ""
    }
    return [$leaf findITerm A]
}

# Moves a branch root to the input of the buffer that drives it and returns that buffer's delay,
# or returns an empty string where no buffer drives it. A buffer left without a load goes.
proc skip_stage {root} {
    set net [$root getNet]
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set delay [expr {[clock_arrival $driver] - [clock_arrival [$buffer findITerm A]]}]
    $root disconnect
    $root connect $input
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return $delay
}

# The resizer leaves a few hold endpoints short in every round (RSZ-0064). Each gets buffers of
# its own ahead of the pin, one BUFx2 per 9 ps that it lacks, where its setup slack allows.
proc mend_hold {margin prefix} {
    set mended 0
    for {set round 0} {$round < 3} {incr round} {
        # path objects do not outlive the next edit
        set ends [lmap end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            list [$end pin] [get_property $end slack]
        }]
        set count 0
        foreach end $ends {
            lassign $end pin slack
            set short [expr {$margin - $slack}]
            set buffers [expr {max(1, int(ceil($short / 9.0)))}]
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup < $margin + 25.0 * $buffers} {
                puts "mend_hold: [get_full_name $pin] left, setup slack $setup"
                continue
            }
            for {set index 0} {$index < $buffers} {incr index} {
                incr mended
                insert_buffer -buffer_cell $::env(PDV_HOLD_BUFFER) -load_pins $pin \
                    -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
            }
            incr count
        }
        estimate_parasitics -placement
        puts "mend_hold round $round: $count endpoints given buffers"
        if {!$count} {
            break
        }
    }
    return $mended
}

# Register and macro clock pins on a clock net, or nothing if it drives anything else: the loads
# of a leaf clock buffer.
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
        lappend sinks $iterm
    }
    return $sinks
}

# leaf clock buffers of the block: the buffers whose clock net drives only clock pins of
# registers and macros, each with those pins
proc leaf_buffers {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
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
    return $leaves
}

# worst slew at the slow corner over clock pins, in ps
proc worst_clock_slew {sinks} {
    set worst 0.0
    foreach iterm $sinks {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [pin_name $iterm]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Each leaf buffer of master from takes the smallest of masters (largest first) whose clock pins
# stay within limit ps of slew at the loaded corner. Returns the leaves so changed, with their
# new masters.
proc size_leaves {leaves from masters limit} {
    set chosen {}
    foreach leaf $leaves {
        lassign $leaf inst sinks
        if {[$inst getMaster] ne $from} {
            continue
        }
        set kept $from
        foreach master $masters {
            $inst swapMaster $master
            if {[worst_clock_slew $sinks] > $limit} {
                break
            }
            set kept $master
        }
        $inst swapMaster $kept
        if {$kept ne $from} {
            lappend chosen [list $inst $kept]
        }
    }
    return $chosen
}
