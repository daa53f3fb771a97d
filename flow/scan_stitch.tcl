source [file join [file dirname [info script]] scan_lib.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(PDV_SCAN_CHAINS)
set async_ports {rst_n presetn}
set gate_master [$db findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# scan flops by clock
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "[$inst getName] is clocked on the falling edge, which no chain allows"
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
        error "[$inst getName] is clocked from '$clock', neither clk nor pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $x $y $inst]
}
if {![llength [dict get $by_clock pclk]]} {
    error "no flop on pclk for the last chain"
}

# Each chain runs down the west half of its stripe of flops and back up the east half, so that
# both ends are at the north edge above the stripe. clk flops fill stripes of equal count from
# west to east, pclk flops the last chain.
proc chain_order {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $down $up] {lindex $flop 2}]
}
set clk_flops [lsort -integer -index 0 [dict get $by_clock clk]]
set stripes [expr {$chains - 1}]
set per_stripe [expr {double([llength $clk_flops]) / $stripes}]
set orders {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {round($stripe * $per_stripe)}]
    set last [expr {round(($stripe + 1) * $per_stripe) - 1}]
    lappend orders [chain_order [lrange $clk_flops $first $last]]
}
lappend orders [chain_order [dict get $by_clock pclk]]

# No chain may end on a synchronizer's first stage: the nearest other flop moves to the end.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![samples_asynchronous [lindex $order $index] $async_ports]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        lset orders $chain $order
        lappend tails $chain
    }
}

# The net that feeds the chain from scan_in, past the port buffer if there is one
proc chain_input {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[llength [signal_inputs $buffer]] == 1} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# The pin that takes the chain's output: the port buffer's input if there is one, else the port
proc chain_output {bterm} {
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return [lindex [signal_inputs [$driver getInst]] 0]
    }
    return $bterm
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# stitch
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set scan_en [[[lindex $orders 0 0] findITerm SE] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set previous [chain_input $block [$block findBTerm "scan_in\[$chain\]"]]

    # The ports were buffered before the chains existed, when scan_in drove nothing and
    # scan_out was tied, so both get their buffers here. Hold repair on the first flop of a
    # chain also needs a net that is not the port's own.
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        set pin_box [[lindex [[lindex [$previous getBTerms] 0] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set previous $net
    }
    foreach flop $order {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
    }

    # scan_out is low unless shifting, and its tie cell goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set output [chain_output $port]
    set old_net [$output getNet]
    $output disconnect
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $out_net

    if {$output eq $port} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $out_net
        [$buffer findITerm Y] connect $port_net
        $port connect $port_net
    } else {
        $output connect $out_net
    }

    set clock [expr {$chain < $chains - 1 ? "clk" : "pclk"}]
    set note [expr {$chain in $tails ? "tail moved off a synchronizer" : ""}]
    puts $report [format "chain %2d  %-4s  %5d flops  %s" $chain $clock [llength $order] $note]
}
close $report

# scan_en tree from its port
source [file join [file dirname [info script]] scan_enable_tree.tcl]
