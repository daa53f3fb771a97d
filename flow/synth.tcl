source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The units keep their hierarchy, so that the floorplan can size its bands from each unit's
# area. Parameterized units carry derived names by now ($paramod\pdv_intake\...).
foreach module [split [tee -q -s result.string select -list-mod *] \n] {
    if {[regexp {^(?:\$paramod\\)?([^\\]+)} $module -> base] && $base in $::env(SYNTH_KEEP_MODULES)} {
        setattr -mod -set keep_hierarchy 1 [string map {\\ \\\\} $module]
    }
}

# generic synthesis
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Register enables become leaf clock gates. The test enable is tied low here and moved to
# scan_en when the flops are swapped for scan flops after the floorplan.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(PDV_LEAF_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# Flops and logic map to the first Vt flavour only. The timing repair swaps faster flavours in
# on critical paths alone, which keeps their share of cells low, and the leakage recovery after
# routing swaps slower ones in where the slack allows.
set first_vt_only {}
foreach vt $::env(OTHER_VT) {
    lappend first_vt_only -dont_use *_ASAP7_75t_[string map {VT {}} $vt]
}

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$first_vt_only
opt
setundef -zero

abc {*}$abc_args {*}$first_vt_only

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
