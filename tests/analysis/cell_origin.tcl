set db_file $::env(PDV_ANALYSIS_DB)
set synth_file $::env(PDV_ANALYSIS_SYNTH_DB)
set report_file $::env(PDV_ANALYSIS_REPORT)

proc stop {message} {
    puts "cell-origin: $message"
    puts "cell-origin: FAIL"
    exit 1
}

foreach file [list $db_file $synth_file] {
    if {![file exists $file]} {
        stop "no database $file"
    }
}
read_db $db_file
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# synthesis cells and their masters, from a database of their own
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_masters [dict create]
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    dict set synth_masters [$inst getName] [$master getName]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / $um2}]
    }
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / $::um2}]
}

# cell count and area by key
proc tally {table key inst} {
    upvar $table rows
    lassign [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0.0}}] count total
    dict set rows $key [list [incr count] [expr {$total + [area $inst]}]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_flop {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

proc base_name {master} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock network from the clock ports through buffers, inverters and clock gates
set clock_cells [dict create]
set clock_sinks 0
set nets {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    lappend nets [$bterm getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $clock_cells $inst]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
            dict set clock_cells $inst 1
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        } else {
            incr clock_sinks
        }
    }
}

# the name inside its module, where a slash that is escaped belongs to the name
proc leaf_name {inst} {
    return [regsub {^.*[^\\]/} [$inst getName] {}]
}

proc clock_origin {inst} {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[string match u_gate_* $name] ? "clock gate, root" : "clock gate, leaf"}]
    }
    switch -glob [leaf_name $inst] {
        clkbuf_balance_* { return "clock tree, chain balance" }
        clkbuf_trim_* { return "clock tree, leaf trim" }
        clkbuf_split_* { return "clock tree, leaf split" }
        clkbuf_macro_* { return "clock tree, macro clock pins" }
        clkload* { return "clock tree, dummy loads" }
        delaybuf_* { return "clock tree, delay buffers" }
        clkbuf_* { return "clock tree, tree builder" }
    }
    if {[dict exists $::synth_masters $name]} {
        return "clock tree, from synthesis"
    }
    return "clock tree, other"
}

# Flow cells by the name that each step gives them. Names inside a module keep its path.
proc flow_origin {inst} {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return "tie cells"
    }
    switch -regexp -- [leaf_name $inst] {
        {^hold[0-9]} { return "hold buffers" }
        {^hold_(eco_)?mend_[0-9]} { return "hold buffers" }
        {^rebuffer[0-9]} { return "setup repair, rebuffer" }
        {^split[0-9]} { return "setup repair, split" }
        {^clone[0-9]} { return "setup repair, clone" }
        {^place[0-9]} { return "design repair, placement" }
        {^(wire|load_slew|max_cap|max_length|fanout)[0-9]} { return "design repair, other" }
        {^(input|output)[0-9]} { return "port buffers" }
        {^scan_(in|out)_buffer_} { return "port buffers, scan" }
        {^scan_out_gate_} { return "scan-out gates" }
    }
    return ""
}

# origin of every cell
set rows [dict create]
set flops [dict create]
set unknown [dict create]
set holds {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match FILLER* $cell]} {
        set origin fill
    } elseif {[string match DECAP* $cell]} {
        set origin decap
    } elseif {[string match TAPCELL* $cell]} {
        set origin "tap cells"
    } elseif {[dict exists $clock_cells $inst]} {
        set origin [clock_origin $inst]
    } elseif {[dict exists $synth_masters $name]} {
        if {[is_flop $master]} {
            set origin "synthesis, flops"
            tally flops [base_name $master] $inst
        } elseif {[dict get $synth_masters $name] eq $cell} {
            set origin "synthesis, logic as mapped"
        } elseif {[regsub {_ASAP7_75t_(SL|L|R)$} [dict get $synth_masters $name] {}] eq [base_name $master]} {
            set origin "synthesis, logic with Vt swapped"
        } else {
            set origin "synthesis, logic resized"
        }
    } else {
        set origin [flow_origin $inst]
        if {$origin eq ""} {
            set origin "other flow cells"
            dict lappend unknown [regsub {[0-9_]+$} $name {}] $name
        }
        if {$origin eq "hold buffers"} {
            lappend holds $inst
        }
    }
    tally rows $origin $inst
    if {$origin ni {fill decap "tap cells"} && [dict exists $synth_masters $name]} {
        tally rows kept $inst
    }
}

if {![dict exists $rows "tap cells"]} {
    stop "no tap cells, $db_file is not a placed database"
}
if {![llength [dict filter $rows key "clock tree, *"]]} {
    stop "no clock tree buffers, $db_file has no clock tree"
}

# Path class of a hold buffer, from the cells its output reaches through buffers and the cell
# that drives its input through buffers. A buffer that reaches several kinds of sink is put in
# the first class that one of them matches, in the order of the table.
proc sinks_of {inst} {
    set sinks {}
    set nets [list [output_net $inst]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend sinks port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[is_buffer $master]} {
                lappend nets [output_net $load]
            } elseif {[$master isBlock]} {
                lappend sinks macro
            } elseif {[is_flop $master]} {
                lappend sinks [[$iterm getMTerm] getName]
            } else {
                lappend sinks "logic gates"
            }
        }
    }
    return [lsort -unique $sinks]
}

proc source_of {inst} {
    set seen [dict create]
    while 1 {
        set input [signal_input $inst]
        if {$input eq "" || [set net [$input getNet]] eq "NULL" || [dict exists $seen $net]} {
            return none
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            return port
        }
        set source [driver $net]
        if {$source eq ""} {
            return none
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return macro
        }
        if {[is_flop $master]} {
            return flop
        }
        if {![is_buffer $master]} {
            return logic
        }
    }
}

set classes {"scan hop" "scan enable" "macro pin" port functional other}
set hold_rows [dict create]
set other_sinks [dict create]
foreach class $classes {
    dict set hold_rows $class {0 0.0}
}
foreach inst $holds {
    set sinks [sinks_of $inst]
    set source [source_of $inst]
    if {"SI" in $sinks && $source eq "flop"} {
        set class "scan hop"
    } elseif {"SE" in $sinks} {
        set class "scan enable"
    } elseif {"macro" in $sinks} {
        set class "macro pin"
    } elseif {$source eq "port" || "port" in $sinks} {
        set class port
    } elseif {"D" in $sinks} {
        set class functional
    } else {
        set class other
        dict incr other_sinks [expr {[llength $sinks] ? [join $sinks ", "] : "nothing"}]
    }
    tally hold_rows $class $inst
}

# report
set order {
    "synthesis, flops" "synthesis, logic as mapped" "synthesis, logic with Vt swapped"
    "synthesis, logic resized" "clock tree, tree builder" "clock tree, delay buffers"
    "clock tree, dummy loads" "clock tree, chain balance" "clock tree, leaf trim"
    "clock tree, macro clock pins" "clock tree, leaf split" "clock tree, from synthesis"
    "clock tree, other" "clock gate, root" "clock gate, leaf" "hold buffers"
    "setup repair, rebuffer" "setup repair, split" "setup repair, clone"
    "design repair, placement" "design repair, other" "port buffers" "port buffers, scan"
    "scan-out gates" "tie cells" "tap cells" "other flow cells"
}
foreach origin [dict keys $rows] {
    if {$origin ni $order && $origin ni {fill decap kept}} {
        stop "origin '$origin' has no row"
    }
}

set out [open $report_file w]
proc line {format args} {
    puts $::out [format $format {*}$args]
}
proc row {label count area} {
    line "%-36s %7d %10.1f" $label $count $area
}

line "database %s" $db_file
line "%-36s %7s %10s" origin cells "area (um2)"
set cells 0
set cell_area 0.0
foreach origin $order {
    if {![dict exists $rows $origin] || $origin eq "tap cells"} continue
    lassign [dict get $rows $origin] count total
    row $origin $count $total
    incr cells $count
    set cell_area [expr {$cell_area + $total}]
}
row "logic cells" $cells $cell_area
foreach origin {"tap cells" fill decap} {
    row $origin {*}[expr {[dict exists $rows $origin] ? [dict get $rows $origin] : {0 0.0}}]
}
line "%-36s %7d" macros $macros

lassign [dict get $rows kept] kept kept_area
set synth_cells [expr {[dict size $synth_masters] - $macros}]
line "\nsynthesis (%s): %d cells and %d macros, %.1f um2 of cells" [file tail $synth_file] $synth_cells $macros $synth_area
line "logic cells from synthesis: %d (%.1f um2), added by the flow: %d (%.1f um2), synthesis cells removed: %d" \
    $kept $kept_area [expr {$cells - $kept}] [expr {$cell_area - $kept_area}] [expr {$synth_cells - $kept}]
line "clock network loads other than buffers, inverters and gates: %d" $clock_sinks

line "\n%-36s %7s %10s" "hold buffers by path class" cells "area (um2)"
dict for {class row} $hold_rows {
    row $class {*}$row
}
dict for {sinks count} $other_sinks {
    line "  other, reaching %s: %d" $sinks $count
}

line "\n%-36s %7s %10s" "flops by kind" cells "area (um2)"
foreach kind [lsort -dictionary [dict keys $flops]] {
    row $kind {*}[dict get $flops $kind]
}

if {[dict size $unknown]} {
    line "\nother flow cells by name"
    dict for {prefix names} $unknown {
        line "  %-34s %7d  %s" [expr {$prefix eq "" ? [lindex $names 0] : "$prefix*"}] [llength $names] [lindex $names 0]
    }
}
close $out
puts "cell-origin: report in $report_file"
