set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set constraints [file dirname [file dirname [file normalize [info script]]]]/constraints
set views $::env(PDV_VIEWS)
set mode $::env(PDV_VIEWS_MODE)
set work $::env(PDV_VIEWS_WORK)
set handoff [expr {[info exists ::env(PDV_VIEWS_SDC)] ? $::env(PDV_VIEWS_SDC) : "$views/pdv_$mode.sdc"}]
set reference $constraints/pdv_$mode.sdc
set netlist $views/pdv.v
set verdict PASS

proc say {message} {
    puts "views-read sdc: $::mode: $message"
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

# The source constraints are read as sign-off reads them, with scan_en held in func.
unset -nocomplain ::env(PDV_SCAN_EN_FREE)

if {$mode ni {func shift}} {
    stop "unknown mode $mode, give func or shift"
}
foreach file [list $handoff $reference $netlist] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}
file mkdir $work

# standard cells at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
suppress_message STA 1212
foreach flavour {L SL R} {
    foreach file [list AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
                      OA_${flavour}VT_SS_nldm_211120.lib.gz SEQ_${flavour}VT_SS_nldm_220123.lib \
                      SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}

# Macros are the masters of the netlist that no standard-cell LEF defines. The kit has a
# typical Liberty view of each and no other.
set source [open $netlist]
set text [read $source]
close $source
set masters {}
foreach {line master} [regexp -all -inline -line {^ (\w+) [\\\w]} $text] {
    dict set masters $master 1
}
unset text
set macros {}
foreach master [dict keys $masters] {
    if {$master in {input output inout wire assign}} continue
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        lappend macros $master
    }
}
foreach macro [lsort $macros] {
    foreach file [list $platform/lef/$macro.lef $platform/lib/NLDM/$macro.lib] {
        if {![file readable $file]} {
            stop "no view $file of the macro $macro"
        }
    }
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $netlist
if {[catch {link_design pdv} message]} {
    stop "$netlist cannot be linked: $message"
}
say "$netlist linked with the SS standard cells and the macros [join [lsort $macros] {, }]"

# Each SDC is read into empty constraints on the same linked netlist (clear_sta keeps the
# network). Every warning or error of the reader fails the check, because the parent's reader
# drops the objects that it cannot find.
proc read_constraints {file} {
    sta::clear_sta
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set output [sta::redirect_string_end]
    set problems {}
    foreach line [split $output \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            lappend problems $line
        }
    }
    if {$failed} {
        lappend problems $message
    }
    return $problems
}

# clocks, scan_en and port delays as the STA holds them
proc summary {role} {
    set clocks {}
    foreach clock [all_clocks] {
        dict set clocks [get_name $clock] [get_property $clock period]
    }
    set case [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
    set written $::work/sdc_${role}_$::mode.sdc
    write_sdc -no_timestamp $written
    set delays {}
    set source [open $written]
    while {[gets $source line] >= 0} {
        if {[regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\w+)\}\]( -min| -max)? .*\[get_ports \{([^\}]+)\}\]$} \
                 $line -> command clock side port]} {
            dict set delays [list $command $clock [string trim $side] $port] 1
        } elseif {[regexp {^set_(input|output)_delay} $line]} {
            close $source
            stop "unparsed line in $written: $line"
        }
    }
    close $source
    return [dict create clocks $clocks case $case delays $delays]
}

proc count {delays command} {
    return [llength [lsearch -all [dict keys $delays] "$command *"]]
}

set problems [read_constraints $reference]
if {[llength $problems]} {
    stop "$reference cannot be read: [lindex $problems 0]"
}
set expected [summary source]

set problems [read_constraints $handoff]
foreach problem $problems {
    miss "$handoff: $problem"
}
set found [summary handoff]

set clocks {}
dict for {clock period} [dict get $expected clocks] {
    lappend clocks [format "%s %.0f ps" $clock $period]
    if {![dict exists $found clocks $clock]} {
        miss "clock $clock is missing"
    } elseif {[dict get $found clocks $clock] != $period} {
        miss [format "clock %s has a period of %.0f ps, %.0f ps expected" $clock \
                  [dict get $found clocks $clock] $period]
    }
}
foreach clock [dict keys [dict get $found clocks]] {
    if {![dict exists $expected clocks $clock]} {
        miss "clock $clock is not in $reference"
    }
}
say "clocks [join $clocks {, }]"

set case [dict get $found case]
set case_expected [dict get $expected case]
say "scan_en case value [expr {$case eq "X" ? "none" : $case}]"
if {$case ne $case_expected} {
    miss "scan_en case value $case, $case_expected expected"
}

foreach command {set_input_delay set_output_delay} {
    set count [count [dict get $found delays] $command]
    set count_expected [count [dict get $expected delays] $command]
    say "$count $command entries on ports, $count_expected from $reference"
    if {$count != $count_expected} {
        miss "$command entries differ from $reference"
    }
}
set lost {}
foreach key [dict keys [dict get $expected delays]] {
    if {![dict exists $found delays $key]} {
        lappend lost [lindex $key end]
    }
}
if {[llength $lost]} {
    miss "no port delay on [join [lsort -unique $lost] {, }]"
}

say $verdict
exit [expr {$verdict ne "PASS"}]
