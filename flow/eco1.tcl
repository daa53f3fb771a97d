source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# release 1.3's final database, its constraints and its extracted parasitics
load_design 6_0_routed.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_eco1.rpt w]
set ::eco_whole_route 0
set ::eco_hold_resizer 0
source [file join [file dirname [info script]] eco_route.tcl]
source $::env(PDV_ECO1_CELLS)

proc worst_of {min_max} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {lindex [scene_slack $corner $min_max] 0}]]
}

# register name without the escapes and the cell suffix that synthesis appends
proc register_name {name} {
    return [regsub {\$.*$} [string map {\\ {}} $name] {}]
}

set flops [dict create]
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [register_name [$inst getName]] $inst
    }
}

proc flop {name} {
    if {![dict exists $::flops $name]} {
        error "eco1: no scan flop $name in the start database"
    }
    return [dict get $::flops $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

puts $report [format "start: setup WNS %.1f ps, hold WNS %.1f ps (slow and fast, scan_en free), %d instances" \
    [worst_of max] [worst_of min] [dict size $start_names]]

# the cells placed so far stay where they are
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file join $::eco_flow_dir route_prepare.tcl]
global_route -start_incremental

# new FIRST_FAIL flops, named as synthesis of the patched copy names them
set flop_master [$db findMaster $::env(PDV_ECO1_FLOP)]
set new_flops [dict create]
set new_insts {}
foreach {register width} {first_valid 0 first_info 9 first_field 8} {
    set bits [expr {$width ? $width : 1}]
    for {set index 0} {$index < $bits} {incr index} {
        set name [expr {$width ? "$register\\\[$index\\\]" : $register}]
        set inst [odb::dbInst_create $block $flop_master "u_control/u_regs.$name\$_SDFFE_PP0P_"]
        set key [expr {$width ? "$register $index" : "$register 0"}]
        dict set new_flops $key $inst
        lappend new_insts $inst
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# nets of the logic's ports
set port_nets [dict create]
set port_of_bit [dict create]
set new_d_pins {}
foreach port $first_fail_ports {
    lassign $port name direction index bit
    switch -glob -- $name {
        rst_qn { set net [pin_net [flop u_reset_sync.rst] QN] }
        addr_qn { set net [pin_net [flop "u_apb_slave.request_addr\[$index\]"] QN] }
        write_qn { set net [pin_net [flop u_apb_slave.request_write] QN] }
        strobe_qn { set net [pin_net [flop "u_apb_slave.request_strobe\[0\]"] QN] }
        data_qn { set net [pin_net [flop "u_apb_slave.request_data\[0\]"] QN] }
        seen_qn { set net [pin_net [flop u_control/u_bridge.u_sync_request.q] QN] }
        acknowledge_qn { set net [pin_net [flop u_control/u_bridge.acknowledge] QN] }
        ready_qn { set net [pin_net [flop u_control/core_ready] QN] }
        done_qn { set net [pin_net [flop u_compare/out_done] QN] }
        fail_count_qn { set net [pin_net [flop "u_compare/out_fail_count\[$index\]"] QN] }
        pass_info_qn { set net [pin_net [flop "u_control/pass_info\[$index\]"] QN] }
        field_count_qn { set net [pin_net [flop "u_control/u_regs.field_count\[$index\]"] QN] }
        valid_qn - info_qn - field_qn {
            set inst [dict get $new_flops "first_[string range $name 0 end-3] $index"]
            set net [new_net "first_fail_eco_[$inst getId]_qn"]
            [$inst findITerm QN] connect $net
        }
        response_data { set net [pin_net [flop "u_control/u_bridge.response_data\[$index\]"] D] }
        response_error { set net [pin_net [flop u_control/u_bridge.response_error] D] }
        valid_d - info_d - field_d {
            set inst [dict get $new_flops "first_[string range $name 0 end-2] $index"]
            set net [new_net "first_fail_eco_[$inst getId]_d"]
            [$inst findITerm D] connect $net
        }
        response_data_d - response_error_d {
            set register [expr {$name eq "response_error_d" ? "response_error" : "response_data\[$index\]"}]
            set inst [flop "u_control/u_bridge.$register"]
            set old [pin_net $inst D]
            if {[dict exists $port_of_bit $bit]} {
                if {[dict get $port_of_bit $bit] ne "[string range $name 0 end-2] $index"} {
                    error "eco1: $name\[$index\] is the logic's input [dict get $port_of_bit $bit]"
                }
                continue
            }
            set net [new_net "first_fail_eco_[$inst getId]_d"]
            [$inst findITerm D] disconnect
            [$inst findITerm D] connect $net
            lappend new_d_pins [$inst getName]
        }
        default { error "eco1: the logic has a port $name that the stage does not know" }
    }
    if {[dict exists $port_nets $bit] && [dict get $port_nets $bit] ne $net} {
        error "eco1: bit $bit of the logic joins two nets"
    }
    dict set port_nets $bit $net
    if {$direction eq "input"} {
        dict set port_of_bit $bit "$name $index"
    }
}

# the gates, on the port nets and on nets of their own
set count 0
foreach cell $first_fail_cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master first_fail_eco_[incr count]]
    lappend new_insts $inst
    foreach {pin bit} $pins {
        if {![dict exists $port_nets $bit]} {
            dict set port_nets $bit [new_net first_fail_eco_net_$bit]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master_name has no pin $pin"
        }
        $iterm connect [dict get $port_nets $bit]
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            error "eco1: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
puts $report [format "logic: %d gates from eco/first_fail_logic.v, %d flops, D pins of %d response registers moved to new nets" \
    $count [dict size $new_flops] [llength $new_d_pins]]

# The new flops start at the mean of the registers of u_regs, whose leaves will clock them, and
# each gate at the mean of the placed cells on its nets, clock and scan nets aside. The legaliser
# then moves only the new cells.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match u_control/u_regs.* [$inst getName]] && [dict exists $start_names [$inst getName]]
        && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set regs_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set regs_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set placed [dict create]
dict for {key inst} $new_flops {
    $inst setLocation $regs_x $regs_y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
}
for {set pass 0} {$pass < 6 && [dict size $placed] < [llength $new_insts]} {incr pass} {
    set spots [dict create]
    foreach inst $new_insts {
        if {[dict exists $placed $inst]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start_names [$neighbour getName]] || [dict exists $placed $neighbour]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set spots $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    dict for {inst spot} $spots {
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
if {[dict size $placed] < [llength $new_insts]} {
    error "eco1: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Clock: each flop joins the nearest leaf of the free clock that already clocks registers of
# u_regs, at most PDV_ECO1_LEAF_EXTRA new flops a leaf, so that no leaf grows by more than a
# few sinks over the 20 that the tree gave it.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} {
        continue
    }
    set driver NULL
    set regs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match u_control/u_regs.* [[$iterm getInst] getName]]} {
            incr regs
        }
    }
    if {$regs && $driver ne "NULL"} {
        lappend leaves [list $net $driver 0]
    }
}
if {![llength $leaves]} {
    error "eco1: no leaf of the free clock reaches u_regs"
}
set leaf_extra $::env(PDV_ECO1_LEAF_EXTRA)
dict for {key inst} $new_flops {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net driver added
        if {$added >= $leaf_extra} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "eco1: the leaves of u_regs take no more flops"
    }
    lassign [lindex $leaves $best] net driver added
    [$inst findITerm CLK] connect $net
    lset leaves $best 2 [expr {$added + 1}]
    puts $report [format "clock: %-48s on %-26s %5.1f um from its buffer" [$inst getName] [$net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Scan: chain NAME's flops, from its scan_in to its scan_out gate. A hop may pass hold buffers.
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set found {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list $inst $current]
                } elseif {[$inst getName] eq "scan_out_gate_$chain"} {
                    lappend found [list end $current]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $found] != 1} {
            error "eco1: chain $chain branches or breaks after [llength $order] flops"
        }
        lassign [lindex $found 0] inst into
        if {$inst eq "end"} {
            return $order
        }
        lappend order [list $inst $into]
        set net [pin_net $inst QN]
    }
}

# The new flops go into chains 13 and 14, whose stripes hold the control band, the western ones
# into chain 13. Each chain takes an even number, so that its inversion stays as it was.
set by_x [lsort -integer -index 1 [lmap {key inst} $new_flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
set split $::env(PDV_ECO1_CHAIN13_FLOPS)
set scan_report [open $::env(REPORTS_DIR)/6_eco1_scan_chains.txt w]
set lengths [dict create]
foreach {chain group} [list 13 [lrange $by_x 0 [expr {$split - 1}]] 14 [lrange $by_x $split end]] {
    set order [chain_flops $chain]
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # the hop nearest the group, entered ahead of its receiving flop
    set best -1
    for {set index 0} {$index < [llength $order]} {incr index} {
        lassign [[lindex $order $index 0] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    lassign [lindex $order $best] receiver into

    # nearest neighbour order from the hop's sending end
    if {$best > 0} {
        lassign [[lindex $order [expr {$best - 1}] 0] getLocation] x y
    } else {
        lassign [$receiver getLocation] x y
    }
    set left $group
    set chained {}
    while {[llength $left]} {
        set pick 0
        set pick_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$pick_distance < 0 || $distance < $pick_distance} {
                set pick $index
                set pick_distance $distance
            }
        }
        lassign [lindex $left $pick] inst x y
        lappend chained $inst
        set left [lreplace $left $pick $pick]
    }

    set scan_enable [pin_net $receiver SE]
    [$receiver findITerm SI] disconnect
    set net $into
    foreach inst $chained {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_enable
        set net [pin_net $inst QN]
    }
    [$receiver findITerm SI] connect $net
    puts $report [format "scan: chain %d takes %d flops ahead of %s, %.1f um from their mean" $chain [llength $chained] \
        [$receiver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    dict set lengths $chain [expr {[llength $order] + [llength $chained]}]
}

# worst slack at the D pins of the new flops and of the response registers
proc changed_slack {min_max} {
    set pins {}
    dict for {key inst} $::new_flops {
        lappend pins [$inst findITerm D]
    }
    foreach name $::new_d_pins {
        lappend pins [[[ord::get_db_block] findInst $name] findITerm D]
    }
    return [tcl::mathfunc::min {*}[lmap iterm $pins {get_property [get_pins [pin_name $iterm]] slack_$min_max}]]
}

# The gates come from Yosys at their smallest sizes, and eco1-2 missed setup by 200 ps on them.
# The resizer sizes and buffers only the new cells and the nets that they touch: every other cell
# and net of release 1.3 is marked dont_touch meanwhile.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set kept_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set open_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set open_nets [$net getName] 1
        }
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(PDV_ECO1_SETUP_MARGIN) -skip_pin_swap -verbose
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        lappend new_insts $inst
    }
}
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
puts $report [format "repair: %d cells added by the resizer, worst setup slack of the changed endpoints %.1f ps on placement parasitics" \
    [expr {[llength $new_insts] - [dict size $new_names]}] [changed_slack max]]
flush $report

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# chain lengths as the flow's scan report gives them
for {set chain 0} {$chain < $::env(PDV_SCAN_CHAINS)} {incr chain} {
    if {![dict exists $lengths $chain]} {
        dict set lengths $chain [llength [chain_flops $chain]]
    }
}
for {set chain 0} {$chain < $::env(PDV_SCAN_CHAINS)} {incr chain} {
    set clock [expr {$chain == $::env(PDV_SCAN_CHAINS) - 1 ? "pclk" : "clk"}]
    puts $scan_report [format "chain %2d  %-6s %4d flops" $chain $clock [dict get $lengths $chain]]
}
close $scan_report

# Clock pins of the new flops against the other sinks of their leaves, on placement parasitics at
# the slow corner, before any routing. The stage stops if a new flop is off its leaf's arrivals by more than
# PDV_ECO1_CLOCK_SPREAD ps or its clock pin slew exceeds the slowest of its leaf's old pins by as much.
estimate_parasitics -placement
set spread $::env(PDV_ECO1_CLOCK_SPREAD)
set clock_misses 0
dict for {key inst} $new_flops {
    set net [pin_net $inst CLK]
    set old_arrivals {}
    set old_slews {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $start_names [$sink getName]]} {
            continue
        }
        set pin [get_pins [pin_name $iterm]]
        lappend old_arrivals [get_property $pin arrival_max_rise]
        lappend old_slews [get_property $pin slew_max]
    }
    set pin [get_pins [pin_name [$inst findITerm CLK]]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set low [tcl::mathfunc::min {*}$old_arrivals]
    set high [tcl::mathfunc::max {*}$old_arrivals]
    set slew_high [tcl::mathfunc::max {*}$old_slews]
    set miss [expr {$arrival < $low - $spread || $arrival > $high + $spread || $slew > $slew_high + $spread}]
    incr clock_misses $miss
    puts $report [format "clock at slow: %-48s arrival %6.1f ps (leaf %6.1f to %6.1f), slew %5.1f ps (leaf up to %5.1f)%s" \
        [$inst getName] $arrival $low $high $slew $slew_high [expr {$miss ? ", off the leaf" : ""}]]
}
flush $report
if {$clock_misses} {
    error "eco1: $clock_misses clock pins of new flops are off their leaves by more than $spread ps"
}

# Every net of a new cell is routed again whole, with the nets whose wires cross the new cells.
set nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set names [open $::env(REPORTS_DIR)/6_eco_before_insert.txt w]
puts $names [join [dict keys $start_names] \n]
close $names
set own_nets [dict size $nets]
foreach net [eco_nets_over $new_insts] {
    dict set nets [$net getName] $net
}
eco_reroute [dict values $nets] insert
puts $report [format "insert: %d cells added, %d nets routed again (%d of new cells, %d over them)" \
    [llength $new_insts] [dict size $nets] $own_nets [expr {[dict size $nets] - $own_nets}]]
puts $report [format "insert: setup WNS %.1f ps, hold WNS %.1f ps, changed endpoints %.1f ps and %.1f ps" \
    [worst_of max] [worst_of min] [changed_slack max] [changed_slack min]]
flush $report

# hold in both modes, scan_en free, with buffers only where an endpoint is under the target
source [file join $::eco_flow_dir eco_hold.tcl]

set_case_analysis 0 [get_ports scan_en]
puts $report [format "end: setup WNS %.1f ps, hold WNS %.1f ps, changed endpoints %.1f ps and %.1f ps (func, slow and fast)" \
    [worst_of max] [worst_of min] [changed_slack max] [changed_slack min]]
unset_case_analysis [get_ports scan_en]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
