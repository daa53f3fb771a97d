source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PDV_CHECK_DB)

utl::redirectStringBegin
read_sdc $::env(PDV_CHECK_SDC)
set sdc_log [utl::redirectStringEnd]

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_log [utl::redirectStringEnd]

set problems {}
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matches no|No .* matched|\[ERROR} $line]} {
        lappend problems $line
    }
}
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        lappend problems $line
    }
}

set label "[file tail $::env(PDV_CHECK_SDC)][expr {[info exists ::env(PDV_SCAN_EN_FREE)] ? " (flow)" : ""}]"
if {[llength $problems]} {
    puts "SDC check failed for $label:"
    puts [join [lrange $problems 0 19] \n]
    exit 1
}
puts "SDC check passed for $label"
