source [file join [file dirname [info script]] analysis_settings.tcl]
set enable_file [expr {[info exists ::env(PDV_ANALYSIS_ENABLES)] ? $::env(PDV_ANALYSIS_ENABLES) : ""}]

proc say {message} {
    puts "timing-correlation $::stage $::corner: $message"
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

source [file join [file dirname [info script]] load_stage.tcl]

# pins that bound the groups
proc sta_pin {inst name} {
    set pin [[sta::find_instance [$inst getName]] find_pin $name]
    if {$pin eq "NULL"} {
        stop "no pin $name on [$inst getName]"
    }
    return $pin
}

set flop_clocks [dict create clk {} pclk {}]
set flop_data {}
set macro_clocks {}
set macro_inputs {}
set enables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            if {$name in {clk rclk wclk}} {
                lappend macro_clocks [sta_pin $inst $name]
            } else {
                lappend macro_inputs [sta_pin $inst $name]
            }
        }
    } elseif {[string match ICG* $cell]} {
        foreach name {ENA SE} {
            lappend enables [sta_pin $inst $name]
        }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        set clock_pin [sta_pin $inst CLK]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            stop "[get_full_name $clock_pin] is reached by [llength $clocks] clocks"
        }
        dict lappend flop_clocks [get_name [lindex $clocks 0]] $clock_pin
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT" && $name ne "CLK"} {
                lappend flop_data [sta_pin $inst $name]
            }
        }
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk}} {
        lappend inputs $port
    }
}
set all_flop_clocks [concat {*}[dict values $flop_clocks]]

# Worst slack of every endpoint of a group. An endpoint can be in more than one group, for
# example a D pin reached from a port and from a flop.
set limit 200000
proc endpoints {args} {
    set ends [find_timing_paths {*}$args -path_delay $::min_max -group_path_count $::limit -endpoint_path_count 1]
    if {[llength $ends] >= $::limit} {
        stop "more than $::limit endpoints in one group"
    }
    set found {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} continue
        set pin [get_full_name [get_property $end endpoint]]
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" ? "" : [get_name $clock]}]
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
            dict set found $pin [list $slack $clock]
        }
    }
    return $found
}

set groups [dict create]
foreach launch {clk pclk} {
    dict for {pin entry} [endpoints -from [dict get $flop_clocks $launch] -to $flop_data] {
        set capture [lindex $entry 1]
        set group [expr {$capture eq $launch ? "reg-to-reg $launch" : "crossing $launch to $capture"}]
        dict set groups $group $pin [lindex $entry 0]
    }
}
foreach {group arguments} [list \
        input-to-reg [list -from $inputs -to $flop_data] \
        reg-to-output [list -from $all_flop_clocks -to [all_outputs]] \
        "clock-gate enables" [list -to $enables] \
        "macro inputs" [list -to $macro_inputs] \
        "macro outputs" [list -from $macro_clocks]] {
    dict set groups $group {}
    dict for {pin entry} [endpoints {*}$arguments] {
        dict set groups $group $pin [lindex $entry 0]
    }
}

set required {"reg-to-reg clk" "reg-to-reg pclk" input-to-reg reg-to-output "clock-gate enables" "macro inputs" "macro outputs"}
set out [open $result_file w]
set empty {}
say [format "%-22s %9s %10s %8s %9s" group "WNS (ps)" "TNS (ps)" failing endpoints]
foreach group [concat $required [lsort [lsearch -all -inline [dict keys $groups] crossing*]]] {
    set slacks [expr {[dict exists $groups $group] ? [dict values [dict get $groups $group]] : {}}]
    if {![llength $slacks]} {
        lappend empty $group
        continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    say [format "%-22s %9.1f %10.1f %8d %9d" $group $worst $total $failing [llength $slacks]]
    puts $out [join [list $group $worst $total $failing [llength $slacks]] \t]
}
close $out
if {[llength $empty]} {
    stop "no paths in [join $empty {, }]"
}

# setup slack of every clock-gate enable pin, worst first
if {$enable_file ne ""} {
    set timed [dict get $groups "clock-gate enables"]
    set listed {}
    set count [dict create ENA {0 0} SE {0 0}]
    foreach pin $enables {
        set name [get_full_name $pin]
        set port [get_name [$pin port]]
        lassign [dict get $count $port] all with_path
        if {[dict exists $timed $name]} {
            lappend listed [list $name [dict get $timed $name]]
            incr with_path
        }
        dict set count $port [list [incr all] $with_path]
    }
    set file [open $enable_file w]
    dict for {port numbers} $count {
        puts $file [format "%s pins: %d, with a timed path %d" $port {*}$numbers]
    }
    set rank 0
    foreach entry [lsort -real -index 1 $listed] {
        if {[incr rank] > 40} break
        puts $file [format "%3d %-56s %8.1f" $rank {*}$entry]
    }
    close $file
}
say done
