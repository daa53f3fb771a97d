set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_pdv_place.rpt
estimate_parasitics -placement

# the root gate behind each register, or free
proc clock_subtree {clock_pin} {
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {[string match u_gate_front* [$inst getName]]} {
            return front
        }
        if {[string match u_gate_mem* [$inst getName]]} {
            return mem
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && $net eq ""} {
                set net [$iterm getNet]
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return none
}

set subtrees [dict create free {} front {} mem {}]
set cells 0
set flops 0
set buffers 0
set fast_vt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
        incr fast_vt
    }
    if {[string match BUF* $name]} {
        incr buffers
    }
    if {[string match SDF* $name]} {
        incr flops
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match ICG* $name]} {
        set subtree [clock_subtree $clock]
        if {[dict exists $subtrees $subtree]} {
            dict lappend subtrees $subtree [$inst getName]
        }
    }
}

set out [open $report_file w]
puts $out "cells (no taps or macros)  $cells"
puts $out "scan flops                 $flops"
puts $out "buffers                    $buffers"
puts $out [format "SLVT cells                 %d (%.1f%%)" $fast_vt [expr {100.0 * $fast_vt / $cells}]]
puts $out [format "cell area                  %.1f um2" $cell_area]
dict for {subtree names} $subtrees {
    puts $out [format "registers on %-5s         %d" $subtree [llength $names]]
}
close $out

proc section {file title args} {
    set out [open $file a]
    puts $out "\n==== $title"
    close $out
    sta::redirect_file_append_begin $file
    report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1 {*}$args
    sta::redirect_file_end
}

sta::redirect_file_append_begin $report_file
puts "\n==== summary, slow corner"
report_tns -digits 1
report_wns -digits 1
report_design_area
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1
sta::redirect_file_end

section $report_file "worst setup path" -group_path_count 1
# The bank names hold brackets, which the patterns match with '?'.
section $report_file "bank bypass loop, bank 0" \
    -from [get_cells {gen_bank?0?.u_bank/result_data*}] -to [get_pins {gen_bank?0?.u_bank/result_data*/D}]
section $report_file "bank bypass loop into the macro write port, bank 0" \
    -from [get_cells {gen_bank?0?.u_bank/result_data*}] -to [get_pins {gen_bank?0?.u_bank/u_buffer*.u_macro/wdata_in*}]
section $report_file "into the coverage macros" -to [get_pins {*u_bank/u_buffer*u_macro/*_in*}]
section $report_file "out of the coverage macros" -from [get_pins {*u_bank/u_buffer*u_macro/rclk}]
section $report_file "into the reference macros" -to [get_pins {u_ref_path/u_buffer*u_macro/*_in*}]
section $report_file "out of the reference macros" -from [get_pins {u_ref_path/u_buffer*u_macro/clk}]
foreach {from to} {front free free front mem free free mem front mem mem front} {
    section $report_file "from the $from subtree to the $to subtree" \
        -from [lmap name [dict get $subtrees $from] {sta::find_instance $name}] \
        -to [lmap name [dict get $subtrees $to] {sta::find_instance $name}]
}
