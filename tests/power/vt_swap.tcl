read_db $::env(PDV_CHECK_DB)
set block [ord::get_db_block]
set target 0.40

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# LVT cells take their SLVT twin, which has the same footprint, until the share reaches the target
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
foreach inst $cells {
    if {$slvt >= $target * [llength $cells]} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}
puts [format "vt-swap: %d of %d cells are SLVT" $slvt [llength $cells]]
write_db $::env(PDV_BAD_DB)
