# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan_en is held low in functional operation, which also holds scan_out low. The
# implementation flow leaves it free instead, so that the chain paths get hold repair.
if {![info exists ::env(PDV_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# west, shot stream
set_input_delay {*}$core_clock -max 450 [get_ports {shot_data[*] shot_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {shot_data[*] shot_valid}]
set_output_delay {*}$core_clock -max 450 [get_ports shot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports shot_ready]

# west, reference stream
set_input_delay {*}$core_clock -max 500 [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {ref_data[*] ref_valid}]
set_output_delay {*}$core_clock -max 500 [get_ports ref_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ref_ready]

# east, results and interrupt
set_input_delay {*}$core_clock -max 400 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {res_data[*] res_valid irq}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_data[*] res_valid irq}]

# east, APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# north, scan ports, with the share of the period that they have in shift (2 of 5 ns)
set scan_share 0.4
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {$scan_share * 1000}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$apb_clock -max [expr {$scan_share * 10000}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]

# scan_en and scan_out only switch where the flow leaves scan_en free
if {[info exists ::env(PDV_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_clock -max [expr {$scan_share * 1000}] [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
    set_output_delay {*}$core_clock -max [expr {$scan_share * 1000}] $core_scan_out
    set_output_delay {*}$core_clock -min 0 $core_scan_out
    set_output_delay {*}$apb_clock -max [expr {$scan_share * 10000}] [get_ports {scan_out[15]}]
    set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

    # scan_en holds still through shift and through capture, and scan_out follows it only
    # between the two, so no transition travels from one port to the other.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

    # scan_en changes only while clk and pclk are stopped, so it has no setup check. Its budget
    # from the mean arrival cannot hold at the early clock pins of the root gates, and the repair
    # would buffer its fanout to every flop for nothing.
    set_false_path -setup -from [get_ports scan_en]
}

# rst_n and presetn are asynchronous and enter only through synchronizers. They are referred to
# clk and pclk, and the wire to every first stage is bounded to one core period in place of
# the clock's own timing. Hold does not apply to an asynchronous edge.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Every crossing between clk and pclk passes a synchronizer or a handshake field that is held
# until acknowledged. The wire is bounded to one core period, and hold does not apply.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
