# Loads a stage database for an analysis at one corner: the Liberty views of the flavours that the
# database holds, the parasitics of the stage, and the functional constraints as sign-off reads
# them. The caller sets root, platform, db, spef, stage and corner, and gives procs say and stop.
switch $corner {
    ss { set tag SS; set min_max max }
    ff { set tag FF; set min_max min }
    default { stop "unknown corner $corner, give ss or ff" }
}
if {$stage ni {place cts grt final}} {
    stop "unknown stage $stage, give place, cts, grt or final"
}
if {![file exists $db]} {
    stop "no database $db"
}
read_db $db
set block [ord::get_db_block]
say "database $db"

# libraries of the corner, in the flavours that the database holds
suppress_message STA 1212
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|SL|R)_} [$lib getName] -> flavour]} continue
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![llength [get_lib_cells -quiet */$name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    stop "no timing model for [llength $missing] cells: [lrange $missing 0 4]"
}

# parasitics of the stage
switch $stage {
    place - cts {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        say "parasitics estimated from placement"
    }
    grt {
        if {![grt::have_routes]} {
            stop "no global route in $db"
        }
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -global_routing
        say "parasitics estimated from the global route"
    }
    final {
        if {$spef eq "" || ![file exists $spef]} {
            stop "no SPEF '$spef'"
        }
        sta::redirect_string_begin
        read_spef $spef
        set messages [sta::redirect_string_end]
        if {[set strangers [regexp -all { not found} $messages]]} {
            stop "$spef does not belong to the database, $strangers names not found"
        }
        say "parasitics from $spef"
    }
}

# Functional mode as sign-off reads it, with scan_en held low. Placement has ideal clocks.
unset -nocomplain ::env(PDV_SCAN_EN_FREE)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
source $root/constraints/pdv_func.sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
