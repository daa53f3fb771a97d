set failures 0

proc miss {message} {
    puts "MISS  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area {block master} {
    return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc inputs_of {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        set iterm
    }]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength [inputs_of $inst]] == 1} {
            set net [[lindex [inputs_of $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# a synchronizer's first stage: rst_n, presetn or a flop of the other clock within three gates
# of its D pin
proc first_stage {flop} {
    set own [clock_port [$flop findITerm CLK]]
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in {rst_n presetn}} {
                    return 1
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[is_flop $inst]} {
                if {[clock_port [$inst findITerm CLK]] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [inputs_of $inst] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return 0
}

# the SI pins that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {![is_flop $inst] && [llength [inputs_of $inst]] == 1 && [output_of $inst] ne ""} {
                lappend nets [[output_of $inst] getNet]
            }
        }
    }
    return $found
}

# {port NAME} or {cell INST} behind a net, through buffers and inverters
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_flop $inst] || [llength [inputs_of $inst]] != 1} {
            return [list cell $inst]
        }
        set net [[lindex [inputs_of $inst] 0] getNet]
    }
    return {none {}}
}

# settings
set settings [dict create]
set file [open $::env(PDV_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    if {$value eq $wanted} {
        pass "$name is $wanted"
    } else {
        miss "$name is $value, not $wanted"
    }
}

# starting utilization, on the floorplan after the scan swap
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PDV_FLOORPLAN_DB)
set block [[$db getChip] getBlock]
set used 0.0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set used [expr {$used + [area $block $master]}]
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        incr plain
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
if {abs($utilization - 47.0) <= 1.5} {
    pass [format "starting utilization %.2f%% (47 +- 1.5)" $utilization]
} else {
    miss [format "starting utilization %.2f%%, not 47 +- 1.5" $utilization]
}
if {$plain} {
    miss "$plain flops of the floorplan are not scan flops"
}
odb::dbDatabase_destroy $db

# the placed design from here on
read_db $::env(PDV_PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns $block [$core dx]]
set core_height [microns $block [$core dy]]

# outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) <= 0.01} {
    pass [format "core %.2f x %.2f um, aspect %.3f, long side east-west" $core_width $core_height $aspect]
} else {
    miss [format "core %.2f x %.2f um, aspect %.3f, not 1.5 east-west" $core_width $core_height $aspect]
}

# macros: orientation, keep-out and pin channel
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "fakeregfile_64x64" && [regexp {u_bank.*u_buffer0} $name]} {
        set wanted MY
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_bank.*u_buffer1} $name]} {
        set wanted R0
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_ref_path.*u_buffer[01]} $name]} {
        set wanted R0
    } else {
        miss "macro $name ($master) is not in the plan"
        continue
    }
    if {$orient ne $wanted} {
        miss "macro $name is $orient, not $wanted"
        set turned 1
    }
    lappend macros $inst
}
if {[llength $macros] != 10} {
    miss "[llength $macros] macros, not 10"
} elseif {![info exists turned]} {
    pass "10 macros, coverage buffer 0 MY (FN), buffer 1 and reference R0 (N)"
}

set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
    lappend keepouts $inst $keepout

    # the pin edge faces west in R0 and east in MY
    set depth [expr {round(5.0 * $dbu)}]
    set channel [odb::Rect]
    if {[$inst getOrient] eq "MY"} {
        $channel init [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]
    } else {
        $channel init [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]
    }
    if {[$channel xMin] < [$core xMin] || [$channel xMax] > [$core xMax]} {
        miss "the pin channel of [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $channel [$other getBBox]]} {
            miss "[$other getName] lies in the 5 um pin channel of [$inst getName]"
        }
    }
}
set intruders 0
foreach row [$block getRows] {
    foreach {inst keepout} $keepouts {
        if {[overlaps [$row getBBox] $keepout]} {
            incr intruders
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {macro keepout} $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} {
            incr intruders
        }
    }
}
if {$intruders} {
    miss "$intruders rows or cells inside a macro keep-out of $halo_x x $halo_y um"
} else {
    pass "macro keep-outs of $halo_x x $halo_y um are clear, every pin edge has a 5 um channel"
}

# pins
set sides {
    west {shot_* ref_*}
    east {res_* irq apb_* pclk presetn}
    north {clk rst_n scan_*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    miss "supply pin $name is on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq "" || ![llength $bpins]} {
        miss "port $name has no side or no pin"
        incr misplaced
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
        if {$side ne $wanted || $layer ni {M2 M3 M4 M5 M6 M7}} {
            miss "port $name is on the $side edge on $layer, not on the $wanted edge on M2 to M7"
            incr misplaced
        }
    }
}
if {!$misplaced} {
    pass "every port on its edge: shot and ref west, res, irq, apb, pclk and presetn east, clk, rst_n and scan north"
}

# nothing but supply above M7
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[[$wire getTechLayer] getName] in {M8 M9}} {
                incr high
            }
        }
    }
}
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set strap_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
if {$high} {
    miss "$high signal shapes on M8 or M9"
} elseif {![dict exists $strap_layers M8] || ![dict exists $strap_layers M9]} {
    miss "no supply straps on M8 and M9"
} else {
    pass "supply straps on [lsort [dict keys $strap_layers]], no signal above M7"
}

# bands from the macro columns, densities of the placed cells
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set columns [$box xMin] [list [$box xMin] [$box xMax]]
}
set edges [list [$core xMin]]
foreach {x span} [lsort -integer -stride 2 -index 0 $columns] {
    lassign $span left right
    if {$left > [lindex $edges end]} {
        lappend edges [expr {$left - round($halo_x * $dbu)}] [expr {$right + round($halo_x * $dbu)}]
    }
}
lappend edges [$core xMax]
set names {west coverage0 bank coverage1 compare reference east}
if {[llength $edges] != 8} {
    miss "the macros do not form the planned three columns"
} else {
    set cell_area [lrepeat 7 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set band 0} {$band < 7} {incr band} {
            if {$x >= [lindex $edges $band] && $x < [lindex $edges [expr {$band + 1}]]} {
                lset cell_area $band [expr {[lindex $cell_area $band] + [area $block $master]}]
            }
        }
    }
    for {set band 0} {$band < 7} {incr band} {
        set from [lindex $edges $band]
        set to [lindex $edges [expr {$band + 1}]]
        set free [expr {[microns $block [expr {$to - $from}]] * $core_height}]
        foreach {inst keepout} $keepouts {
            if {[$keepout xMin] >= $from && [$keepout xMax] <= $to} {
                set free [expr {$free - [microns $block [$keepout dx]] * [microns $block [$keepout dy]]}]
            }
        }
        puts [format "band  %-10s %7.2f to %7.2f um  density %.3f" [lindex $names $band] \
            [microns $block $from] [microns $block $to] [expr {[lindex $cell_area $band] / $free}]]
    }
}

# scan chains
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    } elseif {[is_flop $inst]} {
        incr plain
    }
}
if {$plain} {
    miss "$plain flops are not scan flops"
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain < 15 ? "clk" : "pclk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        miss "chain $chain has no scan ports"
        continue
    }
    set loads [scan_loads [$scan_in getNet]]
    set length 0
    set last ""
    set clocks {}
    while {[llength $loads] == 1} {
        set flop [[lindex $loads 0] getInst]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
            miss "chain $chain passes [$flop getName] twice or through a flop that is not a scan flop"
            break
        }
        dict set scan_flops $flop 1
        dict set clocks [clock_port [$flop findITerm CLK]] 1
        incr length
        set last $flop
        set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    lappend lengths $length
    if {[llength $loads] || $last eq ""} {
        miss "chain $chain does not run from scan_in\[$chain\] as one chain"
        continue
    }

    # scan_out comes from the last flop through the gate that holds it low outside shift
    lassign [source_of [$scan_out getNet]] kind gate
    set sources {}
    if {$kind eq "cell"} {
        foreach input [inputs_of $gate] {
            lappend sources [lindex [source_of [$input getNet]] 1]
        }
    }
    if {[llength $sources] != 2 || "scan_en" ni $sources || $last ni $sources} {
        miss "scan_out\[$chain\] is not the last flop of chain $chain gated by scan_en"
    }
    if {[dict keys $clocks] ne [list $wanted_clock]} {
        miss "chain $chain is clocked by [dict keys $clocks], not $wanted_clock alone"
    }
    if {[first_stage $last]} {
        miss "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
}
set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
if {$orphans} {
    miss "$orphans scan flops are in no chain"
}
puts "chain lengths: $lengths"
if {[llength $lengths] == 16 && !$orphans} {
    pass "16 chains, 15 on clk and 1 on pclk, [tcl::mathop::+ {*}$lengths] flops"
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all targets met"
