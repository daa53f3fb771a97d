set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set views $::env(PDV_VIEWS)
set corner $::env(PDV_VIEWS_CORNER)
set mode [expr {[info exists ::env(PDV_VIEWS_MODE)] ? $::env(PDV_VIEWS_MODE) : "func"}]
set view [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
set work $::env(PDV_VIEWS_WORK)
set lef [expr {[info exists ::env(PDV_VIEWS_LEF)] ? $::env(PDV_VIEWS_LEF) : "$views/pdv.lef"}]
set lib [expr {[info exists ::env(PDV_VIEWS_LIB)] ? $::env(PDV_VIEWS_LIB) : "$views/pdv_$view.lib"}]
set netlist $views/pdv.v
set verdict PASS

proc say {message} {
    puts "views-read $::view: $message"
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

switch $corner {
    ss { set tag SS }
    tt { set tag TT }
    ff { set tag FF }
    default { stop "unknown corner $corner, give ss, tt or ff" }
}
if {$mode ni {func shift}} {
    stop "unknown mode $mode, give func or shift"
}
foreach file [list $lef $lib $netlist] {
    if {![file readable $file]} {
        stop "no view $file"
    }
}
file mkdir $work

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[catch {read_lef $lef} message]} {
    stop "$lef cannot be read: $message"
}
set master [[ord::get_db] findMaster pdv]
if {$master eq "NULL"} {
    stop "$lef has no macro pdv"
}
say "LEF $lef, macro pdv of class [$master getType]"

# timing views of the corner
suppress_message STA 1212
foreach flavour {L SL} {
    foreach file [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                      OA_${flavour}VT_${tag}_nldm_211120.lib.gz SEQ_${flavour}VT_${tag}_nldm_220123.lib \
                      SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
if {[catch {read_liberty $lib} message]} {
    stop "$lib cannot be read: $message"
}
set cells [get_lib_cells -quiet pdv_$view/pdv]
if {[llength $cells] != 1} {
    stop "$lib has no cell pdv in library pdv_$view"
}
set cell [lindex $cells 0]
say "Liberty $lib, cell pdv_$view/pdv"

# ports of the two views
set lef_ports {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set lib_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set lib_ports [$member bus_name] [get_property $member direction]
        }
        $members finish
    } else {
        dict set lib_ports [$port bus_name] [get_property $port direction]
    }
}
$iterator finish
foreach name [dict keys $lef_ports] {
    if {![dict exists $lib_ports $name]} {
        miss "port $name is in the LEF and not in the Liberty"
    } elseif {[dict get $lib_ports $name] ne [dict get $lef_ports $name]} {
        miss "port $name is [dict get $lef_ports $name] in the LEF and [dict get $lib_ports $name] in the Liberty"
    }
}
foreach name [dict keys $lib_ports] {
    if {![dict exists $lef_ports $name]} {
        miss "port $name is in the Liberty and not in the LEF"
    }
}

# one-instance top, every port of the block on a top port of its own name
set buses {}
set bus_direction {}
dict for {name direction} $lef_ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set top $work/pdv_top_$view.v
set out [open $top w]
puts $out "// one-instance top written by scripts/read_views.tcl"
puts $out "module pdv_top ([join [lsort [dict keys $buses]] {, }]);"
dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $out "  [dict get $bus_direction $base] $range$base;"
}
set connections {}
foreach base [lsort [dict keys $buses]] {
    lappend connections ".$base\($base\)"
}
puts $out "  pdv u_pdv ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
if {[catch {link_design pdv_top} message]} {
    stop "the top cannot be linked: $message"
}

# die around the block, block placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 10.8
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
place_inst -name u_pdv -origin [list $margin $margin] -status FIRM
set inst [$block findInst u_pdv]
set outline [$inst getBBox]
say [format "block %.3f x %.3f um placed at (%.3f, %.3f) in a die of %.3f x %.3f um" $width $height \
         $margin $margin [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Pin groups with their edge, and the pins on each edge, as in Integration notes, Pins.
set groups {
    shot_ west ref_ west res_ east irq east pclk east presetn east apb_ east
    clk north rst_n north scan_ north
}
set edge_pins {west 388 east 157 north 35 south 0}

proc group_of {name} {
    foreach {key edge} $::groups {
        if {$name eq $key || ([string index $key end] eq "_" && [string match $key* $name])} {
            return $key
        }
    }
    return ""
}

proc edge_of {box} {
    set distances [list \
        west [expr {[$box xMin] - [$::outline xMin]}] \
        east [expr {[$::outline xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::outline yMin]}] \
        north [expr {[$::outline yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $nearest] > 0} {
        return inside
    }
    return $nearest
}

proc layers_of {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set counts {}
set sides {}
set group_layers {}
set edge_count {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set group [group_of $name]
    if {$group eq ""} {
        miss "pin $name belongs to no pin group"
        continue
    }
    set edge [edge_of [$iterm getBBox]]
    dict incr counts $group
    dict set sides $group $edge 1
    foreach layer [layers_of $mterm] {
        dict set group_layers $group $layer 1
    }
    dict incr edge_count $edge
}
say [format "%d signal pins" [tcl::mathop::+ {*}[dict values $counts]]]
say [format "%-8s %5s %-6s %-6s %s" group pins edge layer expected]
foreach {group edge} $groups {
    if {![dict exists $counts $group]} {
        miss "pin group $group is missing"
        continue
    }
    set found [lsort [dict keys [dict get $sides $group]]]
    say [format "%-8s %5d %-6s %-6s %s" $group [dict get $counts $group] [join $found ,] \
             [join [lsort [dict keys [dict get $group_layers $group]]] ,] $edge]
    if {$found ne $edge} {
        miss "pin group $group is on [join $found {, }], not on the $edge edge"
    }
}
dict for {edge expected} $edge_pins {
    set found [expr {[dict exists $edge_count $edge] ? [dict get $edge_count $edge] : 0}]
    if {$found != $expected} {
        miss "$found pins on the $edge edge, $expected expected"
    }
}

# supply pins
foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        miss "no supply pin $name"
        continue
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
        incr boxes [llength [$mpin getGeometry]]
    }
    set layers [layers_of $mterm]
    say "supply pin $name: [string tolower [$mterm getSigType]], $boxes shapes on [join $layers {, }]"
    if {$layers ne "M9"} {
        miss "supply pin $name is on [join $layers {, }], not on M9 alone"
    }
}

# Port bits that the netlist view connects to nothing inside. They carry no arc.
set source [open $netlist]
set text [read $source]
close $source
set unused {}
dict for {name direction} $lef_ports {
    if {[string first "($name)" $text] < 0 && ![regexp "assign [regsub -all {[][]} $name {\\\0}] =" $text]
        && [string first "= $name;" $text] < 0} {
        dict set unused $name 1
    }
}
unset text
say "[dict size $unused] port bits connect to nothing in $netlist: [lsort -dictionary [dict keys $unused]]"

# Clock insertion the model carries, from the rising edge of its clock tree path arcs. Each
# clock reaches its registers on the rising edge.
set source [open $lib]
set pin ""
set type ""
set table ""
set insertion {}
while {[gets $source line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type\s*:\s*(\w+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall)} $line -> table
    if {$pin in {clk pclk} && $table eq "cell_rise" && [regexp {^(min|max)_clock_tree_path$} $type -> side]
        && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
        dict set insertion $pin $side $value
    }
}
close $source
set reference {}
foreach clock {clk pclk} {
    if {![dict exists $insertion $clock min] || ![dict exists $insertion $clock max]} {
        miss "$lib carries no clock tree path on $clock"
        dict set reference $clock 0.0
        continue
    }
    set early [dict get $insertion $clock min]
    set late [dict get $insertion $clock max]
    dict set reference $clock [expr {($early + $late) / 2.0}]
    say [format "%s insertion in the model: min %.1f ps, max %.1f ps, midway %.1f ps" $clock $early $late \
             [dict get $reference $clock]]
}

# arcs of the reset and scan ports
set roles {}
foreach arcs [$cell timing_arc_sets] {
    regexp {^(\w+)} [[$arcs to] bus_name] -> base
    if {$base in {rst_n presetn scan_en scan_in scan_out}} {
        dict set roles $base "[[$arcs from] bus_name] [$arcs role]" 1
    }
}
foreach base {rst_n presetn scan_en scan_in scan_out} {
    set found [expr {[dict exists $roles $base] ? [join [lsort [dict keys [dict get $roles $base]]] {, }] : "none"}]
    say "arcs at $base: $found"
}

# Port budgets of Integration notes, Port timing, with the outside delay in ps. In shift the
# tester drives both clocks at 5 ns, and scan_en has the budget of the scan ports (Integration
# notes, Scan). Chain 15 is clocked by pclk.
if {$mode eq "func"} {
    set periods {clk 1000 pclk 10000}
    set budgets {
        {shot_data shot_valid} in clk 450
        {shot_ready} out clk 450
        {ref_data ref_valid} in clk 500
        {ref_ready} out clk 500
        {res_ready} in clk 400
        {res_data res_valid irq} out clk 400
        {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot} in pclk 4000
        {apb_prdata apb_pready apb_pslverr} out pclk 4000
    }
} else {
    set periods {clk 5000 pclk 5000}
    set budgets {
        {scan_in[14:0]} in clk 2000
        {scan_out[14:0]} out clk 2000
        {scan_en} in clk 2000
        {scan_in[15]} in pclk 2000
        {scan_out[15]} out pclk 2000
    }
}

# Parent timing. The parent's port registers are clocked midway between the model's minimum and
# maximum clock tree path, each input is driven at its outside delay after them, and each output
# is loaded with 10 fF. The slack of a port path is then the part of its share left unused.
foreach clock {clk pclk} {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 10 [all_outputs]

# With ideal clocks the STA takes the model's clock tree path out of its arcs, as it would before
# the parent's tree is built. Propagated clocks keep the block's insertion in every arc.
set_propagated_clock [all_clocks]

# A budget names whole ports, single bits (scan_in[15]) or ranges of bits (scan_in[14:0]).
proc bits_of {names} {
    set bits {}
    foreach name [dict keys $::lef_ports] {
        regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index
        foreach wanted $names {
            if {$wanted eq $base || $wanted eq $name
                || ([regexp {^(\w+)\[(\d+):(\d+)\]$} $wanted -> bus high low] && $bus eq $base
                    && $index ne "" && $index >= $low && $index <= $high)} {
                lappend bits $name
                break
            }
        }
    }
    return [lsort -dictionary $bits]
}

# The slack of the worst path end captured by one of the clocks, and whether it is a timing check
# at the block, read at once because each search frees the path ends of the last. The search
# gives one end for each path group.
proc worst_end {clocks args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL" || [get_name $clock] ni $clocks} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list [$end is_check] $slack]
        }
    }
    return $worst
}

# Every port delay is set before the first search. In shift, scan_out follows scan_en through
# the block's gates, and that path is timed only once scan_en has its input delay.
foreach {bases direction clock outside} $budgets {
    set latency [dict get $reference $clock]
    set ports [get_ports [bits_of $bases]]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$latency + $outside}] $ports
        set_input_delay -clock $clock -min $latency $ports
    } else {
        set_output_delay -clock $clock -max [expr {$outside - $latency}] $ports
        set_output_delay -clock $clock -min [expr {-$latency}] $ports
    }
}

set earliest {}
set latest {}
foreach {bases direction clock outside} $budgets {
    set bits [bits_of $bases]
    set period [get_property [get_clocks $clock] period]
    set share [expr {$period - $outside - 30}]
    set latency [dict get $reference $clock]
    set timed 0
    set setup Inf
    set setup_bit ""
    set hold Inf
    set hold_bit ""
    foreach bit $bits {
        if {$direction eq "in"} {
            set search [list -to [get_pins u_pdv/$bit]]
        } else {
            # clock to output only, since scan_out also follows scan_en in shift
            set search [list -from [get_pins u_pdv/$clock] -to [get_ports $bit]]
        }
        set late [worst_end $clock {*}$search -path_delay max]
        set early [worst_end $clock {*}$search -path_delay min]
        if {$direction eq "in"} {
            set constrained [expr {$late ne "" && $early ne "" && [lindex $late 0] && [lindex $early 0]}]
        } else {
            set constrained [expr {$late ne "" && ![lindex $late 0]}]
        }
        if {!$constrained} {
            if {![dict exists $unused $bit]} {
                miss "$bit has no [expr {$direction eq "in" ? "setup or hold" : "clock-to-output"}] arc to $clock"
            }
            continue
        }
        incr timed
        set slack [lindex $late 1]
        if {$slack < $setup} {
            set setup $slack
            set setup_bit $bit
        }
        if {$direction eq "in" && [lindex $early 1] < $hold} {
            set hold [lindex $early 1]
            set hold_bit $bit
        }
    }
    set label [join $bases {, }]
    if {!$timed} {
        miss "$label: no bit is timed"
        continue
    }
    set line [format "%s: %s on %s, %d of %d bits timed, %.1f of %.0f ps used at %s" $label $direction $clock \
                  $timed [llength $bits] [expr {$share - $setup}] $share $setup_bit]
    if {$direction eq "in"} {
        append line [format ", hold slack %.1f ps at %s" $hold $hold_bit]
        dict lappend latest $clock [expr {$latency + $setup}]
        dict lappend earliest $clock [expr {$latency - $hold}]
    } else {
        dict lappend earliest $clock [expr {$latency - $setup}]
    }
    say $line
    if {$setup < 0} {
        miss [format "%s: over the share by %.1f ps" $label [expr {-$setup}]]
    }
    if {$direction eq "in" && $hold < 0} {
        miss [format "%s: hold needs %.1f ps of outside delay, the budget gives 0 ps" $label [expr {-$hold}]]
    }
}

# In shift, scan_out follows scan_en through gates in the block. The parent times that path with
# the outside delays of both ports, and the block keeps the rest of the period.
if {$mode eq "shift"} {
    set bits [bits_of scan_out]
    set share [expr {[dict get $periods clk] - 2000 - 2000 - 30}]
    set timed 0
    set slack Inf
    set slack_bit ""
    foreach bit $bits {
        set late [worst_end {clk pclk} -from [get_ports scan_en] -to [get_ports $bit] -path_delay max]
        if {$late eq ""} {
            miss "$bit has no arc from scan_en"
            continue
        }
        incr timed
        if {[lindex $late 1] < $slack} {
            set slack [lindex $late 1]
            set slack_bit $bit
        }
    }
    if {$timed} {
        say [format "scan_en to scan_out: %d of %d bits timed, %.1f of %.0f ps used at %s" $timed [llength $bits] \
                 [expr {$share - $slack}] $share $slack_bit]
        if {$slack < 0} {
            miss [format "scan_en to scan_out: over the share by %.1f ps" [expr {-$slack}]]
        }
    } else {
        miss "scan_en to scan_out: no bit is timed"
    }
}

# The range of clock arrival at the parent's port registers, after the block's clock pin, in
# which every port group keeps within its share and input hold is met.
foreach clock {clk pclk} {
    if {![dict exists $earliest $clock] || ![dict exists $latest $clock]} continue
    say [format "%s: the parent's port registers may be clocked from %.1f to %.1f ps after the block's clock pin" \
             $clock [tcl::mathfunc::max {*}[dict get $earliest $clock]] [tcl::mathfunc::min {*}[dict get $latest $clock]]]
}

say $verdict
exit [expr {$verdict ne "PASS"}]
