set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly from one point to another along an edge, each on the nearest
# track of the layer. West and east pins use M4, north pins M5.
proc place_along {names edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set track [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $edge {
            west {
                place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.240 0.024} -force_to_die_boundary
            }
            east {
                place_pin -pin_name $name -layer M4 -location [list $die_width $track] -pin_size {0.240 0.024} -force_to_die_boundary
            }
            north {
                place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
            }
        }
        incr index
    }
}

# west: the reference stream low, next to its pipeline along the south side, and the shot
# stream above it in front of the intake and the engines
place_along [ports_matching $block {ref_*}] west [expr {0.04 * $die_height}] [expr {0.30 * $die_height}]
place_along [ports_matching $block {shot_*}] west [expr {0.34 * $die_height}] [expr {0.96 * $die_height}]

# east: results low, APB high
place_along [ports_matching $block {res_* irq}] east [expr {0.10 * $die_height}] [expr {0.45 * $die_height}]
place_along [ports_matching $block {pclk presetn apb_*}] east [expr {0.50 * $die_height}] [expr {0.95 * $die_height}]

# north: clock and reset in the middle, each chain's ends above its stripe of flops
set middle [expr {$core_x0 + $core_width / 2}]
place_along {scan_en clk rst_n} north [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set chains [llength [ports_matching $block {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set center [expr {$core_x0 + ($chain + 0.5) * $core_width / $chains}]
    place_along [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$center - 0.5}] [expr {$center + 0.5}]
}

# every signal port must have found its edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no edge"
    }
}
