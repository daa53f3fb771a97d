set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set db $::env(PDV_CHECK_DB)
set spef [expr {[info exists ::env(PDV_CHECK_SPEF)] ? $::env(PDV_CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(PDV_CHECK_CORNER)] ? $::env(PDV_CHECK_CORNER) : "ss"}]
set verdict PASS

proc say {message} {
    puts "check-clocks $::corner: $message"
}

proc miss {message} {
    say $message
    set ::verdict FAIL
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

# The specification's limits. The environment can only tighten them, so that a run can be made
# to fail on purpose but never to pass.
set port_limit 50.0
set subtree_limit 40.0
foreach {variable name} {port_limit PDV_PORT_SKEW_PS subtree_limit PDV_SUBTREE_SKEW_PS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable [expr {min([set $variable], double($::env($name)))}]
    }
}

switch $corner {
    ss { set tag SS }
    ff { set tag FF }
    default { stop "unknown corner $corner, give ss or ff" }
}
if {![file exists $db]} {
    stop "no database $db"
}
read_db $db
set block [ord::get_db_block]

# libraries of the corner, in the flavours that the database holds
suppress_message STA 1212
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|SL|R)_} [$lib getName] -> flavour]} continue
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
say "database $db"

proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# tree
foreach port {clk pclk} {
    set direct 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[is_register [[$iterm getInst] getMaster]]} {
            incr direct
        }
    }
    if {$direct > 1} {
        stop "the clock tree is not built, $port drives $direct registers directly"
    }
}

# The constraints are read as sign-off reads the functional mode, with scan_en held low.
unset -nocomplain ::env(PDV_SCAN_EN_FREE)
set ::clock_tree_built 1
source $root/constraints/pdv_func.sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    sta::redirect_string_begin
    read_spef $spef
    set messages [sta::redirect_string_end]
    if {[set strangers [regexp -all { not found} $messages]]} {
        stop "$spef does not belong to the database, $strangers names not found"
    }
    say "parasitics from $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    say "parasitics estimated from placement, no SPEF"
}

# the root gate or clock port behind a register's clock pin
proc subtree {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" ? "free" : [$bterm getName]}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        switch -glob [$inst getName] {
            u_gate_front* { return front }
            u_gate_mem* { return mem }
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# clock arrival at every flop, midway between early and late
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        miss "[get_full_name $pin] is reached by [llength $clocks] clocks"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set group [subtree [sta::sta_to_db_pin $pin]]
    dict set sinks [$inst getName] [list $clock $group $arrival [get_full_name $pin]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay and skew
set arrivals {}
dict for {name sink} $sinks {
    lassign $sink clock group arrival
    dict lappend arrivals "$clock all" $arrival
    if {$clock eq "clk"} {
        dict lappend arrivals "$clock $group" $arrival
    }
}
say "clock arrival at the flops in ps, midway between early and late"
say [format "%-5s %-6s %6s %7s %7s %7s %6s" clock tree sinks min mean max skew]
foreach key {{clk all} {clk free} {clk front} {clk mem} {pclk all}} {
    if {![dict exists $arrivals $key]} {
        miss "no flop on $key"
        continue
    }
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-5s %-6s %6d %7.1f %7.1f %7.1f %6.1f" {*}$key [llength $values] $low [mean $values] $high \
             [expr {$high - $low}]]
}
if {[dict exists $arrivals {clk none}]} {
    miss "[llength [dict get $arrivals {clk none}]] flops on clk are on no known subtree"
}

# Flops on port paths. The clock ports, the asynchronous resets and scan_en, which is held in
# this mode, start no path of their own, and scan_out is constant here.
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk rst_n presetn scan_en}} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend outputs $port
    }
}
set at_ports {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $sinks $name]} {
        dict set at_ports $name 1
    }
}

foreach clock {clk pclk} {
    set center [mean [dict get $arrivals "$clock all"]]
    set worst -1.0
    set worst_pin ""
    set count 0
    set over 0
    set signoff_bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    set signoff_over 0
    foreach name [dict keys $at_ports] {
        lassign [dict get $sinks $name] own group arrival pin
        if {$own ne $clock} continue
        incr count
        set off [expr {abs($arrival - $center)}]
        if {$off > $worst} {
            set worst $off
            set worst_pin $pin
        }
        if {$off > $port_limit} {
            incr over
        }
        if {$off > $signoff_bar} {
            incr signoff_over
        }
    }
    if {!$count} {
        miss "no port flop on $clock"
        continue
    }
    say [format "port flops on %s: %d, mean arrival %.1f ps, worst %.1f ps off (%s)" $clock $count $center $worst $worst_pin]
    say [format "  %d over the limit of %.0f ps, %d over the sign-off bar of %.0f ps" $over $port_limit $signoff_over $signoff_bar]
    if {$over || $signoff_over} {
        miss [format "port flops on %s are more than %.0f ps from the mean" $clock [expr {min($port_limit, $signoff_bar)}]]
    }
}

# Worst paths between the gated subtrees and the free clock. Their skew is taken from the
# arrivals above, without the derates, which the budget carries apart.
proc arrival_at {pin} {
    return [lindex [dict get $::sinks [[sta::sta_to_db_inst [$pin instance]] getName]] 2]
}

# the launching flop is the first flop on the path back from its end
proc launch_arrival {end} {
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {[$pin is_top_level_port]} continue
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $::sinks $name]} {
            return [lindex [dict get $::sinks $name] 2]
        }
    }
    error "no launching flop on the path to [get_full_name [$end pin]]"
}

set members {}
dict for {name sink} $sinks {
    lassign $sink clock group
    if {$clock eq "clk"} {
        dict lappend members $group [sta::find_instance $name]
    }
}
say "worst paths between the subtrees of clk, skew in ps from the arrivals above"
say [format "%-13s %6s %8s %6s %6s %8s %6s" path setup slack skew hold slack skew]
foreach {from to} {free front front free free mem mem free front mem mem front} {
    if {![dict exists $members $from] || ![dict exists $members $to]} continue
    set line [format "%-13s" "$from to $to"]
    set largest 0.0
    foreach side {max min} {
        set ends [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] -path_delay $side \
                      -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} {
            append line [format " %6d %8s %6s" 0 - -]
            continue
        }
        set worst_slack Inf
        set worst_skew 0.0
        foreach end $ends {
            set worst_slack [expr {min($worst_slack, [sta::time_sta_ui [$end slack]])}]
            set skew [expr {[arrival_at [$end pin]] - [launch_arrival $end]}]
            if {abs($skew) > abs($worst_skew)} {
                set worst_skew $skew
            }
        }
        set largest [expr {max($largest, abs($worst_skew))}]
        append line [format " %6d %8.1f %6.1f" [llength $ends] $worst_slack $worst_skew]
    }
    say $line
    if {$largest > $subtree_limit} {
        miss [format "skew between %s and %s reaches %.1f ps, limit %.0f ps" $from $to $largest $subtree_limit]
    }
}

say $verdict
exit [expr {$verdict ne "PASS"}]
