set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set db $::env(PDV_CHECK_DB)
set spef [expr {[info exists ::env(PDV_CHECK_SPEF)] ? $::env(PDV_CHECK_SPEF) : ""}]
set activity $::env(PDV_POWER_ACTIVITY)
set report $::env(PDV_POWER_REPORT)
set limit 0.15
set least_annotated 0.99

proc say {message} {
    puts "idle-power: $message"
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

foreach file [list $db $activity/stream.saif $activity/stream_start.saif $activity/idle.saif $activity/idle_start.saif] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

read_db $db
set block [ord::get_db_block]

# typical libraries, in the flavours that the database holds
suppress_message STA 1212
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|SL|R)_} [$lib getName] -> flavour]} continue
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# The functional constraints give the clocks, with scan_en held low as in the simulation.
unset -nocomplain ::env(PDV_SCAN_EN_FREE)
source $root/constraints/pdv_func.sdc

# Once the tree is built its buffers and slews count, so the clocks are propagated. Before it
# the clock nets are single wires with no realistic slew, and stay ideal.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 1} {
    say "clock tree not built, clk drives $direct flops directly, clocks ideal"
} else {
    set_propagated_clock [all_clocks]
}

# A SPEF of another netlist names nets and pins that the database lacks, and is refused.
if {$spef ne ""} {
    sta::redirect_string_begin
    read_spef $spef
    set messages [sta::redirect_string_end]
    if {[set strangers [regexp -all { not found} $messages]]} {
        stop "$spef does not belong to the database, $strangers names not found"
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "no parasitic annotation report"
    }
    set nets [llength [$block getNets]]
    if {$unannotated > 0.01 * $nets} {
        stop "$unannotated of $nets nets have no parasitics in $spef"
    }
    say "parasitics from $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    say "parasitics estimated from placement, no SPEF"
}

# {duration_ps {net {high_ps toggles}}} of the design's scope in a SAIF file from the simulation
proc read_saif_nets {file} {
    set stream [open $file]
    set scope {}
    set duration ""
    set scale 1.0
    set nets {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend scope $name
        } elseif {$line eq "(NET"} {
            lappend scope NET
        } elseif {$line eq ")"} {
            set scope [lrange $scope 0 end-1]
        } elseif {[regexp {^\(TIMESCALE (\d+)\s*(ps|ns)\)} $line -> number unit]} {
            set scale [expr {$number * ($unit eq "ns" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^\(DURATION (\d+)\)} $line -> number]} {
            set duration $number
        } elseif {$scope eq {pdv_power_top tb dut NET}
                  && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high toggles]} {
            dict set nets [string map {\\[ [ \\] ]} $name] [list [expr {$high * $scale}] $toggles]
        }
    }
    close $stream
    if {$duration eq "" || ![dict size $nets]} {
        stop "$file holds no activity of the design"
    }
    return [list [expr {$duration * $scale}] $nets]
}

# connected pins of the standard cells and macros
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
}

# One window's activity: the toggles of the run that ends with the window less those of the
# run that stops at its start, because the dump counts a rising edge for every net that is
# high when it begins.
proc annotate {window} {
    lassign [read_saif_nets $::activity/$window.saif] end nets
    lassign [read_saif_nets $::activity/${window}_start.saif] start start_nets
    set length [expr {($end - $start) * 1e-12}]
    if {$length <= 0} {
        stop "$window window ends before it starts"
    }
    foreach pin $::annotated_pins {
        sta::unset_power_pin_activity $pin
    }
    set ::annotated_pins {}
    dict for {name figures} $nets {
        lassign $figures high toggles
        if {![dict exists $start_nets $name]} {
            stop "$name is missing from ${window}_start.saif"
        }
        set toggles [expr {$toggles - [lindex [dict get $start_nets $name] 1]}]
        set net [sta::find_net $name]
        if {$net eq "NULL"} continue
        set density [expr {$toggles / $length}]
        set duty [expr {min(1.0, $high * 1e-12 / $length)}]
        foreach pin [get_pins -quiet -of_objects $net] {
            sta::set_power_pin_activity $pin $density $duty
            lappend ::annotated_pins $pin
        }
    }

    # clk toggles twice a period, which checks the window and the time unit of the file
    if {![dict exists $nets clk]} {
        stop "no activity of clk in $window.saif"
    }
    lassign [dict get $nets clk] high toggles
    set toggles [expr {$toggles - [lindex [dict get $start_nets clk] 1]}]
    set expected [expr {2 * $length / ([get_property [get_clocks clk] period] * 1e-12)}]
    if {abs($toggles - $expected) > 0.01 * $expected} {
        stop [format "clk toggles %d times in the %s window, expected %.0f" $toggles $window $expected]
    }
    return [list [expr {$start / 1000.0}] [expr {$end / 1000.0}] [llength $::annotated_pins]]
}

proc standard_cell_power {} {
    set scene [sta::cmd_scene]
    set total [lindex [sta::design_power $scene] 3]
    set macros 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
        }
    }
    return [list [expr {$total - $macros}] $macros]
}

set annotated_pins {}
set figures {}
set report_file [open $report w]
foreach window {stream idle} {
    lassign [annotate $window] from to annotated
    set share [expr {double($annotated) / $pins}]
    say [format "%-6s window %.1f to %.1f ns, %d of %d pins annotated (%.1f%%)" $window $from $to $annotated $pins \
             [expr {100 * $share}]]
    if {$share < $least_annotated} {
        stop [format "too few pins annotated in the %s window, %.0f%% needed" $window [expr {100 * $least_annotated}]]
    }
    puts $report_file "$window window, $from to $to ns"
    sta::redirect_string_begin
    report_power
    puts $report_file [sta::redirect_string_end]
    dict set figures $window [standard_cell_power]
}
close $report_file

lassign [dict get $figures stream] full full_macros
lassign [dict get $figures idle] idle idle_macros
if {$full <= 0} {
    stop "no full-load power"
}
set ratio [expr {$idle / $full}]
say [format "standard cells at TT: full load %.2f mW, idle %.2f mW (macros left out: %.2f and %.2f mW)" \
         [expr {1e3 * $full}] [expr {1e3 * $idle}] [expr {1e3 * $full_macros}] [expr {1e3 * $idle_macros}]]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
say [format "%s, ratio %.3f, limit %.2f" $verdict $ratio $limit]
exit [expr {$verdict ne "PASS"}]
