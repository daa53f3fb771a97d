set db $::env(PDV_CHECK_DB)
set limit 0.32

if {![file exists $db]} {
    puts "check-vt: no database $db"
    puts "check-vt: FAIL"
    exit 1
}
read_db $db
set block [ord::get_db_block]

# standard cells by flavour, without fill, tap, decap and macros
set count [dict create SLVT 0 LVT 0 RVT 0 other 0]
set others {}
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        {_ASAP7_75t_L$} { dict incr count LVT }
        {_ASAP7_75t_R$} { dict incr count RVT }
        default {
            dict incr count other
            dict set others $name 1
        }
    }
}

set cells [tcl::mathop::+ {*}[dict values $count]]
puts "check-vt: database $db"
puts [format "check-vt: %d standard cells, not counted: %d fill, tap and decap, %d macros" $cells $physical $macros]
if {$cells == 0} {
    puts "check-vt: FAIL, no standard cells"
    exit 1
}
dict for {flavour number} $count {
    if {$flavour eq "other" && $number == 0} continue
    puts [format "check-vt: %-5s %6d  %5.1f%%" $flavour $number [expr {100.0 * $number / $cells}]]
}

# A cell of no known flavour could hide SLVT under another name, so it fails the check.
set share [expr {double([dict get $count SLVT]) / $cells}]
if {[dict get $count other]} {
    puts "check-vt: FAIL, cells of no known flavour: [lrange [dict keys $others] 0 4]"
    exit 1
}
if {$share > $limit} {
    puts [format "check-vt: FAIL, SLVT %.1f%% of standard cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "check-vt: PASS, SLVT %.1f%% of standard cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
