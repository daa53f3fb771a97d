# The scan flop that replaces a plain flop of the same edge, drive and Vt. SDFH and SDFL have
# QN only, like DFFHQN and DFFLQN, so only the QN flops have a twin.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        return SDF${edge}${drive}_$flavour
    }
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "no scan twin for $master_name"
    }
    return ""
}

proc is_flop {master_name} {
    return [regexp {^(SDF|DFF)} $master_name]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {clock_pin} {
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A synchronizer's first stage samples an asynchronous reset port or a flop of another clock
# within a few gates of its D pin.
proc samples_asynchronous {flop async_ports {depth 3}} {
    set own_clock [clock_source [$flop findITerm CLK]]
    set frontier [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $async_ports} {
                    return 1
                }
            }
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_flop $master_name]} {
                if {[clock_source [$inst findITerm CLK]] ne $own_clock} {
                    return 1
                }
                continue
            }
            foreach iterm [signal_inputs $inst] {
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    return 0
}
