set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(SCAN_WORK)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $::env(SCAN_NETLIST)
link_design pdv

set block [ord::get_db_block]
set chains 16

proc cell_kind {master_name} {
    switch -regexp -- $master_name {
        {^SDFH} {return flop}
        {^(BUF|HB)} {return buffer}
        {^(INV|CKINV)} {return inverter}
        {^ICG} {return clock_gate}
        {^AND2x} {return and}
        default {return other}
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# input port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
    while {$net ne "NULL"} {
        set port [input_port $net]
        if {$port ne ""} {
            return $port
        }
        set source [net_driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        switch [cell_kind [[$inst getMaster] getName]] {
            buffer -
            inverter {
                set net [pin_net $inst A]
            }
            clock_gate {
                set net [pin_net $inst CLK]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# Chains are traced back from scan_out, where every net has a single driver. Between the scan
# flops only buffers and inverters are allowed, and ahead of the port the AND gate with scan_en.
set on_chain [dict create]
set clock_of [dict create]
set rows {}
set members [open $work/chain_flops.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $chains - 1 ? "clk" : "pclk"}]
    set start "scan_in\[$chain\]"
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set status ""
    while {$status eq ""} {
        if {$net eq "NULL"} {
            set status "unconnected pin"
            break
        }
        set port [input_port $net]
        if {$port eq $start} {
            set status ok
            break
        }
        if {$port ne ""} {
            set status "starts at $port"
            break
        }
        set source [net_driver $net]
        if {$source eq ""} {
            set status "undriven net [$net getName]"
            break
        }
        set inst [$source getInst]
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        switch [cell_kind $master_name] {
            flop {
                if {[dict exists $on_chain $name]} {
                    set status "meets chain [dict get $on_chain $name] at $name"
                    break
                }
                dict set on_chain $name $chain
                puts $members "$chain\t$length\t$name"
                incr length
                incr inversions
                set clock_net [pin_net $inst CLK]
                if {![dict exists $clock_of $clock_net]} {
                    dict set clock_of $clock_net [port_behind $clock_net]
                }
                if {[dict get $clock_of $clock_net] ne $clock} {
                    set status "$name is clocked from '[dict get $clock_of $clock_net]'"
                    break
                }
                if {[port_behind [pin_net $inst SE]] ne "scan_en"} {
                    set status "SE of $name is not on scan_en"
                    break
                }
                set net [pin_net $inst SI]
            }
            buffer {
                set net [pin_net $inst A]
            }
            inverter {
                incr inversions
                set net [pin_net $inst A]
            }
            and {
                if {$length > 0} {
                    set status "passes through $master_name $name"
                } elseif {[port_behind [pin_net $inst B]] eq "scan_en"} {
                    set net [pin_net $inst A]
                } elseif {[port_behind [pin_net $inst A]] eq "scan_en"} {
                    set net [pin_net $inst B]
                } else {
                    set status "passes through $master_name $name"
                }
            }
            default {
                set status "passes through $master_name $name"
            }
        }
    }
    lappend rows [list $chain $length [expr {$inversions % 2}] $status]
}
close $members

# flops and latches left off every chain, and the cells in use
set stray 0
set example ""
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr stray
        set example [string map {\\ {}} [$inst getName]]
    }
}

# Tap and filler cells have no Liberty view, so they get empty modules for the simulation.
set models [open $work/physical_cells.v w]
set used [open $work/cells.txt w]
dict for {master_name master} $masters {
    puts $used $master_name
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        puts $models "module $master_name ();"
        puts $models "endmodule"
    }
}
close $used
close $models

set table [open $work/chains.txt w]
foreach row $rows {
    puts $table [join $row \t]
}
puts $table [join [list stray $stray $example] \t]
close $table
