set ::pdv_flow_dir [file dirname [file normalize [info script]]]

proc fail_stage {message} {
    utl::error FLW 901 "stage check: $message"
}

# committed constraints, read in sessions of their own: func as the flow reads it, func and
# shift as sign-off reads them
proc check_constraints {db_file} {
    set script [file join $::pdv_flow_dir check_sdc.tcl]
    set runs [list \
        [list $::env(PDV_FUNC_SDC) {}] \
        [list $::env(PDV_FUNC_SDC) {-u PDV_SCAN_EN_FREE}] \
        [list $::env(PDV_SHIFT_SDC) {-u PDV_SCAN_EN_FREE}]]
    set failed 0
    foreach run $runs {
        lassign $run sdc unset
        set command [list env {*}$unset PDV_CHECK_DB=$db_file PDV_CHECK_SDC=$sdc \
            $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $script]
        if {[catch {exec {*}$command 2>@1} output]} {
            incr failed
        }
        set lines [split $output \n]
        puts [join [lrange $lines [lsearch -regexp $lines {^SDC check}] end] \n]
    }
    if {$failed} {
        fail_stage "$failed of [llength $runs] constraint reads failed"
    }
}

# the flow's own session
proc check_endpoints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [string trim [utl::redirectStringEnd]]
    if {$log ne ""} {
        puts $log
        fail_stage "check_setup is not clean"
    }
}

# Every macro is fixed inside the core, on the row and site grid, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail_stage "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail_stage "macro $name is outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            fail_stage "macro $name is off the placement grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail_stage "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 10} {
        fail_stage "[llength $macros] macros, not 10"
    }
}

# Every supply pin is on a net, and each supply net is one connected grid. Cells added since
# the power grid join their supplies first.
proc check_supplies {} {
    global_connect
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail_stage "[$inst getName] has its [[$iterm getMTerm] getName] unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
            fail_stage "the $net grid is not connected: $connected"
        }
    }
}
