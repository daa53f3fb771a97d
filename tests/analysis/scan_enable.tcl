set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set db $::env(PDV_ANALYSIS_DB)
set spef $::env(PDV_ANALYSIS_SPEF)

proc say {message} {
    puts "scan-enable: $message"
}

proc stop {message} {
    say $message
    say FAIL
    exit 1
}

foreach file [list $db $spef] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}
read_db $db

# slow corner, in the flavours that the database holds
suppress_message STA 1212
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|SL|R)_} [$lib getName] -> flavour]} continue
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_spef $spef

# shift mode as sign-off reads it
set ::clock_tree_built 1
read_sdc $root/constraints/pdv_shift.sdc
say "database $db, shift mode at SS"

# The path searches update the timing. Pin arrivals read before that are infinite, and were taken
# for numbers until eco1-3, whose check printed no arrival range and still passed.
set setup {}
foreach end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1] {
    set setup [list [get_property $end slack] [get_full_name [$end pin]]]
}
set hold {}
foreach end [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set hold [list [get_property $end slack] [get_full_name [$end pin]]]
}

# every scan enable and clock gate test enable that scan_en reaches
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
        lappend pins [$inst findITerm SE]
    }
}
set latest 0.0
set latest_pin ""
set earliest 1e9
set untimed 0
foreach iterm $pins {
    if {[$iterm getNet] eq "NULL"} {
        incr untimed
        continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/SE"]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_fall]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
        incr untimed
        continue
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $early)}]
}
if {$untimed} {
    stop "$untimed of [llength $pins] scan enable pins have no arrival"
}
if {![llength $setup] || ![llength $hold]} {
    stop "no timed path from scan_en"
}
say [format "%d scan enable pins, arrival from the port %.1f to %.1f ps (latest at %s)" [llength $pins] $earliest $latest $latest_pin]
say [format "worst setup slack from scan_en %.1f ps at %s" {*}$setup]
say [format "worst hold slack from scan_en %.1f ps at %s" {*}$hold]
if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    stop "scan_en misses its timing in shift"
}
say PASS
