source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# Sign-off holds clock pins to 60 ps at typical. Placement moves registers away from their leaf
# buffers after the tree is built, so leaf buffers whose registers see more than the limit at
# slow with the global route estimate go up to BUFx24. Where the registers of a leaf spread over
# more than PDV_CLOCK_SPLIT_UM of half perimeter, the wire is the cause and a bigger driver does
# not cure it (run route-4: 65 ps at typical behind a BUFx24 on a leaf of a clock gate whose seven
# registers spread over 92 um). The registers further than the middle of that spread from the
# driver then get a buffer of their own at their centre, fed from the leaf.
estimate_parasitics -global_routing
set bigger [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set splitter [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_um $::env(PDV_CLOCK_SPLIT_UM)
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# Leaf sizes. The tree is built from BUFx12 alone, and with each leaf at the centre of its
# registers most leaves need less drive: each BUFx12 leaf takes the smallest of PDV_LEAF_SIZES
# whose registers stay within PDV_LEAF_GRT_SLEW ps of clock pin slew at slow on the global route
# estimate. The limit stands for 44 ps on the extracted wires, the selection of run leaf-1
# (20.22 mW of standard-cell power on route-15's wires, against 21.41 mW): on route-15's two
# databases, leaf by leaf and size by size, no leaf chosen within it read more than 44 ps once
# extracted (make leaf-correlation; the Specification, Clocking). The
# cells are swapped here, before the free chains are balanced and before detailed placement, so
# that the chains see the new leaf delays, the cells are legalized, and the detailed router routes
# the leaves with every other net.
set leaf_from [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_masters [lmap name $::env(PDV_LEAF_SIZES) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    set master
}]
set leaves [leaf_buffers $block]
set leaf_candidates [llength [lsearch -all [lmap leaf $leaves {[lindex $leaf 0] getMaster}] $leaf_from]]
set leaf_slew_before [tcl::mathfunc::max {*}[lmap leaf $leaves {worst_clock_slew [lindex $leaf 1]}]]
set leaf_chosen [size_leaves $leaves $leaf_from $leaf_masters $::env(PDV_LEAF_GRT_SLEW)]
set leaf_counts [dict create]
foreach item $leaf_chosen {
    dict incr leaf_counts [[lindex $item 1] getName]
}
puts [format "leaf sizes: %d leaf clock buffers, %d of %d BUFx12 leaves made smaller (%s) within %s ps at slow; worst clock pin slew %.1f ps before, %.1f ps after" \
          [llength $leaves] [llength $leaf_chosen] $leaf_candidates \
          [join [lmap {name count} $leaf_counts {string cat "$count $name"}] {, }] $::env(PDV_LEAF_GRT_SLEW) \
          $leaf_slew_before [tcl::mathfunc::max {*}[lmap leaf $leaves {worst_clock_slew [lindex $leaf 1]}]]]
# A swap leaves the nets around the leaf without their estimate, so that the registers read up
# to 47 ps early (route-15's global route database, free registers without a leaf gate) and the
# free chains would be balanced against latencies that are not there.
estimate_parasitics -global_routing

# The delay chains of the free side are sized again from the global route, in one round, as the
# nets they change have no route until the end. Extraction takes less latency from the free
# registers than from the gated ones, whose branches are longer: from global route to the routed
# block the free mean at SS moved 22 ps later against the gated mean in route-13, and 17 ps in
# rvt-1. The free registers therefore aim PDV_FREE_GRT_LEAD ps before the gated mean here.
set port_net [[$block findBTerm clk] getNet]
set groups [register_groups $block]
set stages [balance_free_chains $port_net $groups 1 grt_balance {} $::env(PDV_FREE_GRT_LEAD)]
puts "free chains: $stages stages moved on global route parasitics"

set resized 0
set moved 0
set split 0
set over {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst 0.0
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] in {CLK rclk wclk clk}} {
            lappend sinks $load
            set slew [get_property [get_pins [pin_name $load]] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    if {$worst > $::env(PDV_CLOCK_SLEW_LIMIT)} {
        lappend over [list $inst $net $sinks]
    }
}
foreach entry $over {
    lassign $entry inst net sinks
    set xs [lmap pin $sinks {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $sinks {lindex [[$pin getInst] getLocation] 1}]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$spread > $split_um && [llength $sinks] > 1} {
        lassign [$inst getLocation] x0 y0
        set distances [lmap pin $sinks {
            lassign [[$pin getInst] getLocation] x y
            expr {abs($x - $x0) + abs($y - $y0)}
        }]
        set middle [expr {([tcl::mathfunc::max {*}$distances] + [tcl::mathfunc::min {*}$distances]) / 2.0}]
        set far {}
        foreach pin $sinks distance $distances {
            if {$distance > $middle} {
                lappend far $pin
            }
        }
        leaf_stage $net $far $splitter split_[incr split]
        puts [format "leaf of %s: %d registers over %.0f um, %d moved to a buffer of their own" \
                  [$inst getName] [llength $sinks] $spread [llength $far]]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        # A leaf buffer left beside its registers' span rather than in it drives the whole span
        # through one long wire, which a bigger driver does not cure (rvt-1: 56 ps at typical
        # behind a BUFx24, 15 um beyond its seven registers), so it moves to their centre first.
        lassign [$inst getLocation] x0 y0
        set centre_x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
        set centre_y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
        if {abs($x0 - $centre_x) + abs($y0 - $centre_y) > $::env(PDV_CLOCK_CENTRE_UM) * $dbu} {
            $inst setLocation $centre_x $centre_y
            $inst setPlacementStatus PLACED
            incr moved
        }
        $inst swapMaster $bigger
        incr resized
    }
}
detailed_placement
global_route -end_incremental
puts "$resized leaf clock buffers up to BUFx24, $moved of them moved to the centre of their registers, $split leaves split"


limit_fast_vt $block $::env(PDV_SLVT_SHARE)
estimate_parasitics -global_routing
pdv_stage_report $block $::env(REPORTS_DIR)/5_pdv_grt.rpt grt

# balance of the subtrees as routing starts
foreach group {front mem free free_direct} {
    puts [format "subtree %s: %d registers, mean clock arrival %.1f ps at slow" $group [llength [dict get $groups $group]] \
              [mean [lmap pin [dict get $groups $group] {clock_arrival $pin}]]]
}
set leaf_arrivals [lsort -real -index 1 [leaf_means [concat {*}[dict values $groups]]]]
puts [format "register leaves: %d, earliest %.1f ps, median %.1f ps, latest %.1f ps at slow" [llength $leaf_arrivals] \
          [lindex $leaf_arrivals 0 1] [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}] 1] [lindex $leaf_arrivals end 1]]

# The router stops on overflow by itself. Detailed routing starts only with setup close to met,
# because repair after global routing is slow and detailed routing takes most of the run.
lassign [scene_slack slow max] worst
if {$worst < $::env(PDV_GRT_WNS_LIMIT)} {
    utl::error FLW 902 [format "setup WNS at slow is %.1f ps after global routing, below %s ps" $worst $::env(PDV_GRT_WNS_LIMIT)]
}
