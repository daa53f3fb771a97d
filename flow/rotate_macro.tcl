read_db $::env(PDV_PLACED_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set macro $inst
    }
}
# turn it in place
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
set box [$macro getBBox]
lassign [$macro getLocation] location_x location_y
$macro setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
$macro setPlacementStatus FIRM
write_db $::env(PDV_ROTATED_DB)
