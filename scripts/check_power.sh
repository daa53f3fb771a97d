#!/bin/sh
set -eu

usage() {
    echo "usage: $0 [-a ACTIVITY_DIR] DB [SPEF]" >&2
    exit 2
}

activity=""
while getopts a: option; do
    case $option in
        a) activity=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    usage
fi

root=$(cd "$(dirname "$0")/.." && pwd)
db=$1
spef=${2:-}
work=${POWER_WORK:-$root/build/checks/power}
bench=${POWER_BENCH:-$root/tb/pdv_tb.sv}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
threads=3
openroad_run="timeout 900 openroad -exit -no_init -no_splash -threads $threads"

fail() {
    echo "idle-power: $*"
    echo "idle-power: FAIL"
    exit 1
}

for tool in openroad yosys verilator timeout make c++; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -f "$db" ] || fail "no database $db"
[ -f "$bench" ] || fail "no testbench $bench"
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
db=$(cd "$(dirname "$db")" && pwd)/$(basename "$db")
if [ -n "$spef" ]; then
    [ -f "$spef" ] || fail "no SPEF $spef"
    spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
fi
if [ -n "$activity" ]; then
    [ -d "$activity" ] || fail "no activity folder $activity"
    activity=$(cd "$activity" && pwd)
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

echo "idle-power: database $db"
if [ "$(basename "$db")" != 6_final.odb ]; then
    echo "idle-power: not the final database, so this ratio does not count against the specification's limit"
fi

if [ -n "$activity" ]; then
    echo "idle-power: activity taken from $activity, not simulated"
else
    activity=$work
    rm -f "$work"/*.saif

    # netlist and masters in use
    rm -f "$work/pdv.v" "$work/masters.txt" "$work/physical_cells.v"
    PDV_CHECK_DB=$db PDV_POWER_WORK=$work $openroad_run "$root/scripts/power_netlist.tcl" >"$work/netlist.log" 2>&1 ||
        fail "openroad could not write the netlist, see $work/netlist.log"
    [ -s "$work/pdv.v" ] && [ -s "$work/masters.txt" ] || fail "no netlist written, see $work/netlist.log"

    # cell models from the Liberty functions
    commands=""
    for vt in LVT SLVT RVT; do
        for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
            OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
            [ -f "$lib_dir/asap7sc7p5t_$file" ] || fail "no Liberty file $lib_dir/asap7sc7p5t_$file"
            commands="$commands read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file;"
        done
    done
    timeout 600 yosys -q -l "$work/models.log" -p "$commands write_verilog -noattr $work/cells.v" >/dev/null 2>&1 ||
        fail "yosys could not write the cell models, see $work/models.log"

    # Liberty gives the ICG cells no output function, so read_liberty leaves them out. Each one in
    # use gets the project's clock gate model under its own name.
    : >"$work/clock_gates.v"
    for cell in $(grep '^ICG' "$work/masters.txt" || true); do
        sed "s/^module ICGx2_ASAP7_75t_L /module $cell /" "$root/sim/ICGx2_ASAP7_75t_L.v" >>"$work/clock_gates.v"
    done

    # The runs take seconds, so the model is built without optimization.
    rm -rf "$work/obj"
    timeout 1800 verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --trace-saif --trace-underscore --top-module pdv_power_top -Mdir "$work/obj" -o pdv_power_top \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$root/tests/power/pdv_power.vlt" "$root/tests/power/pdv_power_top.v" "$bench" \
        "$work/pdv.v" "$work/cells.v" "$work/clock_gates.v" "$work/physical_cells.v" \
        "$root/sim/fakeregfile_64x64.v" "$root/sim/fakeram7_64x256.v" >"$work/build.log" 2>&1 || {
        grep '^%Error' "$work/build.log" | head -n 5
        fail "the simulation did not build, see $work/build.log"
    }
    sim=$work/obj/pdv_power_top

    # the whole workload run on the netlist, which gives the windows
    timeout 600 "$sim" +test=workload >"$work/workload.log" 2>&1 ||
        fail "the workload run stopped, see $work/workload.log"
    grep -qx 'BENCH PASS' "$work/workload.log" || fail "the workload run failed on the netlist, see $work/workload.log"
    stream_start=$(sed -n 's/^FIGURE stream_start_ns //p' "$work/workload.log")
    stream_end=$(sed -n 's/^FIGURE stream_end_ns //p' "$work/workload.log")
    idle_start=$(sed -n 's/^FIGURE idle_start_ns //p' "$work/workload.log")
    idle_end=$(sed -n 's/^FIGURE idle_end_ns //p' "$work/workload.log")
    [ -n "$stream_start" ] && [ -n "$stream_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] ||
        fail "the workload run printed no windows, see $work/workload.log"
    echo "idle-power: activity from the workload run on the netlist, which passed"

    # activity of each window, and at its start
    for run in "stream_start $stream_start $stream_start" "stream $stream_start $stream_end" \
        "idle_start $idle_start $idle_start" "idle $idle_start $idle_end"; do
        set -- $run
        rm -f "$work/$1.saif"
        timeout 600 "$sim" +test=workload "+saif=$work/$1.saif" "+from_ns=$2" "+to_ns=$3" >"$work/$1.log" 2>&1 ||
            fail "the $1 run stopped, see $work/$1.log"
        ! grep -q 'BENCH FAIL\|POWER FAIL' "$work/$1.log" || fail "the $1 run failed, see $work/$1.log"
        [ -s "$work/$1.saif" ] || fail "the $1 run wrote no activity"
    done
fi

# power of both windows
status=0
PDV_CHECK_DB=$db PDV_CHECK_SPEF=$spef PDV_POWER_ACTIVITY=$activity PDV_POWER_REPORT=$work/power_report.txt \
    $openroad_run "$root/scripts/power_ratio.tcl" >"$work/power.log" 2>&1 || status=$?
grep '^idle-power:' "$work/power.log" || true
if [ $status -eq 0 ] && tail -n 1 "$work/power.log" | grep -q '^idle-power: PASS'; then
    exit 0
fi
grep -q '^idle-power: FAIL' "$work/power.log" || fail "the power analysis stopped, see $work/power.log"
exit 1
