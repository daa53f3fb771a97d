# Settings of an analysis session, from the environment that analysis.mk gives: the repository,
# the platform, the stage database and its SPEF, the stage and corner, and the result file.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set db $::env(PDV_ANALYSIS_DB)
set spef [expr {[info exists ::env(PDV_ANALYSIS_SPEF)] ? $::env(PDV_ANALYSIS_SPEF) : ""}]
set stage $::env(PDV_ANALYSIS_STAGE)
set corner $::env(PDV_ANALYSIS_CORNER)
set result_file $::env(PDV_ANALYSIS_RESULT)
