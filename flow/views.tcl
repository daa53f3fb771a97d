source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view $::env(PDV_VIEW)
set views $::env(PDV_VIEWS)
set results $::env(PDV_VIEWS_RESULTS)

# Sign-off's view of the modes: scan_en held by case analysis, not left free as in the flow.
unset -nocomplain ::env(PDV_SCAN_EN_FREE)

# Liberty of one corner only. With several corners loaded, a timing model takes the slow
# corner's clock to output at the fast one too, which hides hold misses in the parent.
set corner_libs {
    ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES
    shift_ss WC_NLDM_LIB_FILES shift_ff BC_NLDM_LIB_FILES
    func WC_NLDM_LIB_FILES shift WC_NLDM_LIB_FILES
}
foreach file [concat $::env([dict get $corner_libs $view]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1

switch $view {
    ss - tt - ff - shift_ss - shift_ff {
        # The timing model counts the clock port's driving cell into every arc, so the views
        # are written from the mode's constraints without set_driving_cell.
        set constraints [expr {[string match shift_* $view] ? $::env(PDV_SHIFT_SDC) : $::env(PDV_FUNC_SDC)}]
        set source [open $constraints]
        set lines [split [read $source] \n]
        close $source
        set sdc $::env(OBJECTS_DIR)/pdv_views_$view.sdc
        set out [open $sdc w]
        puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
        close $out
        read_sdc $sdc
        foreach clock {clk pclk} {
            puts [format "views: %s mean arrival at the registers %.1f ps" $clock [mean_clock_arrival $clock]]
        }
        set lib $views/pdv_$view.lib
        write_timing_model -library_name pdv_$view -cell_name pdv $lib

        # The timing model writes VDD and VSS as signal inputs. They are turned into supply pins at
        # the library's own voltage, so that the parent finds no unconnected inputs on the cell.
        set source [open $lib]
        set text [read $source]
        close $source
        if {![regsub {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text \
                  "&\n\\1voltage_map (VDD, \\2);\n\\1voltage_map (VSS, 0.0);" text]} {
            error "no nom_voltage in $lib"
        }
        foreach {pin type} {VDD primary_power VSS primary_ground} {
            set pattern "\n(\\s*)pin\\(\"$pin\"\\) \\{\[^\}\]*\\}"
            set group "\n\\1pg_pin(\"$pin\") {\n\\1  voltage_name : $pin;\n\\1  pg_type : $type;\n\\1}"
            if {[regsub -all $pattern $text $group text] != 1} {
                error "no single pin $pin in $lib"
            }
        }
        set out [open $lib w]
        puts -nonewline $out $text
        close $out
    }
    func {
        read_sdc $::env(PDV_FUNC_SDC)
        write_sdc -no_timestamp $views/pdv_func.sdc
        write_abstract_lef -bloat_occupied_layers $views/pdv.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/pdv.v
    }
    shift {
        read_sdc $::env(PDV_SHIFT_SDC)
        write_sdc -no_timestamp $views/pdv_shift.sdc
    }
}
