# A failed check removes the database, so that the step runs again.
proc fail_fill {message} {
    file delete $::env(RESULTS_DIR)/5_3_fillcell.odb
    utl::error FLW 903 "fill check: $message"
}

# With a legal placement, every row is full when the cells cover exactly the row area.
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
    fail_fill "placement is not legal after fill: $message"
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {$cell_area != $row_area} {
    fail_fill [format "rows are %.2f um2 and cells %.2f um2, so some rows have gaps" [expr {$row_area / $um2}] [expr {$cell_area / $um2}]]
}
if {!$taps} {
    fail_fill "no tap cells left"
}
puts "fill check: every row full, $taps taps"
