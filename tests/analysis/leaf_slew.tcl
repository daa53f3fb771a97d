# Slew at the clock pins below each leaf clock buffer, for each size that the leaf could take, at
# one corner on one stage database: the global-route estimate (grt) or the extracted wires (final).
# A leaf buffer drives only register and macro clock pins. Each leaf takes each size in
# PDV_ANALYSIS_SIZES in turn while the others keep theirs, and the file PDV_ANALYSIS_RESULT gets a
# line a leaf and size: leaf, size as built, subtree, clock pins, size, worst slew and mean rising
# arrival at its clock pins (ps). leaf_limit.py pairs the lines of two stages.
source [file join [file dirname [info script]] analysis_settings.tcl]
set sizes $::env(PDV_ANALYSIS_SIZES)

proc say {message} {
    puts "leaf-slew $::stage $::corner: $message"
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

if {$stage ni {grt final}} {
    stop "unknown stage $stage, give grt or final"
}
source [file join [file dirname [info script]] load_stage.tcl]
source $root/flow/clock_lib.tcl

set masters [lmap name $sizes {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        stop "no master ${name}_ASAP7_75t_L"
    }
    set master
}]

proc sink_figures {sinks} {
    set worst 0.0
    set arrivals {}
    foreach iterm $sinks {
        set pin [get_pins [pin_name $iterm]]
        set slew [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $slew] || ![string is double -strict $arrival]} {
            stop "no slew or arrival at [pin_name $iterm]"
        }
        set worst [expr {max($worst, $slew)}]
        lappend arrivals $arrival
    }
    return [list $worst [mean $arrivals]]
}

set leaves [leaf_buffers $block]
if {[llength $leaves] < 100} {
    stop "only [llength $leaves] leaf clock buffers in $db"
}
say "[llength $leaves] leaf clock buffers, sizes $sizes"

set out [open $result_file w]
puts $out [join {leaf built subtree pins size slew_ps arrival_ps} \t]
foreach leaf $leaves {
    lassign $leaf inst sinks
    set built [$inst getMaster]
    set subtree [clock_subtree [lindex $sinks 0]]
    foreach master $masters {
        $inst swapMaster $master
        lassign [sink_figures $sinks] slew arrival
        puts $out [join [list [$inst getName] [string map {_ASAP7_75t_L {}} [$built getName]] $subtree \
                             [llength $sinks] [string map {_ASAP7_75t_L {}} [$master getName]] \
                             [format %.2f $slew] [format %.2f $arrival]] \t]
    }
    $inst swapMaster $built
}
close $out
say "written $result_file"
