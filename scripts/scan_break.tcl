source [file join [file dirname [info script]] scan_chains.tcl]

foreach row $rows {
    if {[lindex $row 3] ne "ok"} {
        error "chain [lindex $row 0] is broken before any change: [lindex $row 3]"
    }
}

# middle flops of chains 2, 5 and 12
set picked [dict create]
set flops [open $work/chain_flops.txt]
while {[gets $flops line] >= 0} {
    lassign [split $line \t] chain position name
    if {$chain in {2 5 12} && $position == [lindex $rows $chain 1] / 2} {
        dict set picked $chain [$block findInst $name]
    }
}
close $flops

# chain 5: SI tied low
set flop [dict get $picked 5]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_break_tie]
set low [odb::dbNet_create $block scan_break_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low

# chains 2 and 12: SI nets exchanged
set first [dict get $picked 2]
set second [dict get $picked 12]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net

write_verilog $::env(SCAN_BROKEN)
