source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# Sign-off holds clock pins to 60 ps at typical. Placement moves registers away from their leaf
# buffers after the tree is built, so leaf buffers whose registers see more than the limit at
# slow with the global route estimate go up to BUFx24.
estimate_parasitics -global_routing
set bigger [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
global_route -start_incremental
set resized 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] in {CLK rclk wclk clk}} {
            set slew [get_property [get_pins [pin_name $load]] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    if {$worst > $::env(PDV_CLOCK_SLEW_LIMIT)} {
        $inst swapMaster $bigger
        incr resized
    }
}
detailed_placement
global_route -end_incremental
puts "$resized leaf clock buffers up to BUFx24"

limit_fast_vt $block $::env(PDV_SLVT_SHARE)
estimate_parasitics -global_routing
pdv_stage_report $block $::env(REPORTS_DIR)/5_pdv_grt.rpt grt

# The router stops on overflow by itself. Detailed routing starts only with setup close to met,
# because repair after global routing is slow and detailed routing takes most of the run.
lassign [scene_slack slow max] worst
if {$worst < $::env(PDV_GRT_WNS_LIMIT)} {
    utl::error FLW 902 [format "setup WNS at slow is %.1f ps after global routing, below %s ps" $worst $::env(PDV_GRT_WNS_LIMIT)]
}
