source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
limit_fast_vt $block $::env(PDV_SLVT_SHARE)
estimate_parasitics -global_routing
pdv_stage_report $block $::env(REPORTS_DIR)/5_pdv_grt.rpt grt

# The router stops on overflow by itself. Detailed routing starts only with setup close to met,
# because repair after global routing is slow and detailed routing takes most of the run.
lassign [scene_slack slow max] worst
if {$worst < $::env(PDV_GRT_WNS_LIMIT)} {
    utl::error FLW 902 [format "setup WNS at slow is %.1f ps after global routing, below %s ps" $worst $::env(PDV_GRT_WNS_LIMIT)]
}
