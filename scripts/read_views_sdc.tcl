set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set constraints [file dirname [file dirname [file normalize [info script]]]]/constraints
set views $::env(PDV_VIEWS)
set mode $::env(PDV_VIEWS_MODE)
set work $::env(PDV_VIEWS_WORK)
set handoff [expr {[info exists ::env(PDV_VIEWS_SDC)] ? $::env(PDV_VIEWS_SDC) : "$views/pdv_$mode.sdc"}]
set reference $constraints/pdv_$mode.sdc
set netlist $views/pdv.v
set parasitics $views/pdv_ss.spef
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
foreach file [list $handoff $reference $netlist $parasitics] {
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

# Every warning or error of a reader fails the check, because the parent's reader drops the
# objects that it cannot find.
proc reader_problems {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set output [sta::redirect_string_end]
    set found {}
    foreach line [split $output \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            lappend found $line
        }
    }
    if {$failed} {
        lappend found $message
    }
    return $found
}

# The source picks its reference pins from the clock arrivals, so it is read on the parasitics
# and with the tree flag of the session that wrote the views.
set problems [reader_problems [list read_spef $parasitics]]
if {[llength $problems]} {
    stop "$parasitics cannot be read: [lindex $problems 0]"
}
set ::clock_tree_built 1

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
    set lines [constraint_lines $written]
    foreach line $lines {
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
                 $line -> command value clock options port]} {
            set pin {}
            regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $options -> before pin after
            if {$pin ne {}} {
                set options $before$after
            }
            set side [string trim [string map {{ -add_delay} {}} $options]]
            dict set delays [list $command $clock $side $port] [list $value $pin]
        } elseif {[regexp {^set_(input|output)_delay} $line]} {
            stop "unparsed line in $written: $line"
        }
    }
    return [dict create clocks $clocks case $case delays $delays lines $lines]
}

# Commands that write_sdc continues over several lines are joined into one, so that the two
# files can be compared line by line in any order.
proc constraint_lines {file} {
    set lines {}
    set command {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        set line [string trim $line]
        set command [string trim "$command $line"]
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        if {$command ne {} && ![string match #* $command]} {
            lappend lines $command
        }
        set command {}
    }
    close $source
    if {$command ne {}} {
        stop "$file ends inside a command: $command"
    }
    return $lines
}

# lines of the first list that the second does not hold as often
proc surplus {lines others} {
    set left {}
    foreach line $others {
        dict incr left $line
    }
    set found {}
    foreach line $lines {
        if {[dict exists $left $line] && [dict get $left $line] > 0} {
            dict incr left $line -1
        } else {
            lappend found $line
        }
    }
    return $found
}

proc first {items {limit 5}} {
    foreach item [lrange $items 0 [expr {$limit - 1}]] {
        say "  $item"
    }
    if {[llength $items] > $limit} {
        say "  and [expr {[llength $items] - $limit}] more"
    }
}

proc count {delays command} {
    return [llength [lsearch -all [dict keys $delays] "$command *"]]
}

set problems [reader_problems [list read_sdc $reference]]
if {[llength $problems]} {
    stop "$reference cannot be read: [lindex $problems 0]"
}
set expected [summary source]

# The hand-off is read into empty constraints on the same netlist. clear_sta keeps the network
# and drops the parasitics, which the hand-off does not need.
sta::clear_sta
set problems [reader_problems [list read_sdc $handoff]]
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

# port delay values and reference pins
set values 0
set pins 0
set wrong_values {}
set wrong_pins {}
dict for {key entry} [dict get $expected delays] {
    if {![dict exists $found delays $key]} continue
    lassign $key command clock side port
    lassign $entry value pin
    lassign [dict get $found delays $key] value_found pin_found
    set label [join [concat $command $side [list on $port]]]
    if {$value_found eq $value} {
        incr values
    } else {
        lappend wrong_values "$label is $value_found, $value in $reference"
    }
    if {$pin_found eq $pin} {
        incr pins
    } else {
        lappend wrong_pins "$label refers to [expr {$pin_found eq {} ? "no pin" : $pin_found}],\
            [expr {$pin eq {} ? "no pin" : $pin}] in $reference"
    }
}
foreach message [lrange [concat $wrong_values $wrong_pins] 0 4] {
    miss $message
}
if {[llength $wrong_values] + [llength $wrong_pins] > 5} {
    miss "[expr {[llength $wrong_values] + [llength $wrong_pins] - 5}] more port delays differ"
}

# every written constraint
set lines_expected [dict get $expected lines]
set lines_found [dict get $found lines]
set only_source [surplus $lines_expected $lines_found]
set only_handoff [surplus $lines_found $lines_expected]
set differ [expr {[llength $only_source] + [llength $only_handoff]}]
set total [dict size [dict get $expected delays]]
say "[llength $lines_found] constraint lines compared with [llength $lines_expected] from $reference,\
    $differ differ, port delays with $values of $total values and $pins of $total reference pins the same"
if {$differ} {
    miss "$differ constraint lines differ from $reference"
}
if {[llength $only_handoff]} {
    say "in the hand-off only ([llength $only_handoff]):"
    first $only_handoff
}
if {[llength $only_source]} {
    say "in the source only ([llength $only_source]):"
    first $only_source
}

say $verdict
exit [expr {$verdict ne "PASS"}]
