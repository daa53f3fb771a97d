#!/bin/bash
set -u

usage() {
    echo "usage: scripts/xcheck.sh [-o WORK_DIR] rtl [RTL_DIR]" >&2
    echo "       scripts/xcheck.sh [-o WORK_DIR] netlist NETLIST" >&2
}

# exit 2 is a check that could not run, kept apart from exit 1 (an unknown output)
# because xcheck-bad accepts only the second
fail() {
    echo "XCHECK FAIL: $*"
    exit 2
}

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}

work=build/xcheck
while getopts "o:" option; do
    case $option in
        o) work=$(absolute "$OPTARG") ;;
        *) usage; exit 2 ;;
    esac
done
shift $((OPTIND - 1))

mode=${1:-}
source_path=${2:-}
[ -n "$source_path" ] && source_path=$(absolute "$source_path")

cd "$(dirname "$0")/.." || fail "cannot enter the project root"
root=$PWD

case $mode in
    rtl|netlist) ;;
    *) usage; fail "no mode given" ;;
esac
[ "$work" = build/xcheck ] && work=$root/build/xcheck/$mode
timeout_seconds=${XCHECK_TIMEOUT:-900}

for tool in iverilog vvp timeout sed; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done

bench=$root/tests/xcheck/pdv_xcheck_tb.v
[ -f "$bench" ] || fail "missing $bench"
for model in fakeram7_64x256.v fakeregfile_64x64.v; do
    [ -f "$root/sim/$model" ] || fail "missing sim/$model"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/xcheck.vvp" "$work/compile.log" "$work/sim.log" "$work/netlist.v"

# sources
sources=("$bench")
if [ "$mode" = rtl ]; then
    rtl_dir=${source_path:-$root/rtl}
    [ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
    rtl_files=("$rtl_dir"/*.v)
    [ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
    sources+=("${rtl_files[@]}" "$root"/sim/*.v)
else
    [ -n "$source_path" ] || fail "no netlist given (NETLIST=...)"
    [ -f "$source_path" ] || fail "missing netlist $source_path"
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

    # The kit models the RVT flavour alone. Cell function does not depend on the
    # threshold voltage, so a scratch copy of the netlist is mapped onto it.
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$source_path" > "$work/netlist.v" \
        || fail "cannot copy $source_path"
    sources+=("$work/netlist.v" "$root/sim/fakeram7_64x256.v" "$root/sim/fakeregfile_64x64.v")

    for group in AO INVBUF OA SEQ SIMPLE; do
        model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
        [ -n "$model" ] || fail "no $group cell models in $cells"
        sources+=("$model")
    done
    [ -f "$cells/empty.v" ] || fail "missing $cells/empty.v"
    sources+=("$cells/empty.v")
fi

# compile
timeout "$timeout_seconds" iverilog -g2005 -s pdv_xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}" \
    > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile time-out after $timeout_seconds s, see $work/compile.log"
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
    fail "compile error, see $work/compile.log"
fi

# simulate
(cd "$work" && timeout "$timeout_seconds" vvp -n xcheck.vvp > sim.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "simulation time-out after $timeout_seconds s, see $work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"

# verdict
grep '^XCHECK' "$work/sim.log"
verdicts=$(grep -c '^XCHECK \(PASS\|FAIL\)' "$work/sim.log")
[ "$verdicts" -eq 1 ] || fail "no single verdict in $work/sim.log"
grep -q '^XCHECK PASS' "$work/sim.log" && exit 0
grep -q '^XCHECK FAIL: unknown' "$work/sim.log" && exit 1
exit 2
