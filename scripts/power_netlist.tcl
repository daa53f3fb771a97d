set work $::env(PDV_POWER_WORK)

read_db $::env(PDV_CHECK_DB)
set block [ord::get_db_block]
write_verilog $work/pdv.v

# masters in use, and empty models for those without signal pins (fill, tap, decap)
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set listing [open $work/masters.txt w]
set stubs [open $work/physical_cells.v w]
dict for {name master} $masters {
    puts $listing $name
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        puts $stubs "module $name ();\nendmodule\n"
    }
}
close $listing
close $stubs
