yosys -import
set libs {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    lappend libs -liberty $::env(LIB_DIR)/asap7sc7p5t_$name.lib.gz
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*} {
    lappend dont_use -dont_use $pattern
}

read_verilog eco/first_fail_logic.v
synth -flatten -top first_fail_logic
abc -D 1000 {*}$libs {*}$dont_use
opt_clean -purge
tee -o $::env(ECO1_WORK)/first_fail_logic_stat.txt stat {*}$libs
write_json $::env(ECO1_WORK)/first_fail_logic.json
write_verilog -noattr $::env(ECO1_WORK)/first_fail_logic.v
