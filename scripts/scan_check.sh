#!/bin/sh
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 NETLIST [DB]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
db=${2:-}
work=${SCAN_WORK:-$root/build/scan/$(basename "$netlist" .v)}
report=${SCAN_REPORT:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
threads=3

fail() {
    echo "scan-check: $*" >&2
    echo "scan-check: FAIL"
    exit 1
}

for tool in openroad yosys verilator timeout make c++; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
mkdir -p "$work"

# netlist from the placed database
if [ -n "$db" ]; then
    [ -f "$db" ] || fail "no database $db"
    mkdir -p "$(dirname "$netlist")"
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$db" "$netlist" |
        timeout 600 openroad -exit -no_init -no_splash -threads $threads >"$work/netlist.log" 2>&1 ||
        fail "openroad could not write the netlist, see $work/netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# chains traced in the netlist
rm -f "$work/chains.txt" "$work/cells.txt" "$work/physical_cells.v"
SCAN_WORK=$work SCAN_NETLIST=$netlist FLOW_HOME=$flow_home \
    timeout 600 openroad -exit -no_init -no_splash -threads $threads "$root/scripts/scan_chains.tcl" \
    >"$work/trace.log" 2>&1 || fail "the chain trace stopped, see $work/trace.log"
[ -f "$work/chains.txt" ] && [ "$(grep -c . "$work/chains.txt")" -eq 17 ] ||
    fail "the chain trace wrote no table, see $work/trace.log"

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

# read_liberty skips the clock gates, whose output has no function, so every ICG cell in use
# gets the model of sim/ICGx2_ASAP7_75t_L.v under its own name.
: >"$work/clock_gates.v"
for cell in $(grep '^ICG' "$work/cells.txt" || true); do
    sed "s/^module ICGx2_ASAP7_75t_L /module $cell /" "$root/sim/ICGx2_ASAP7_75t_L.v" >>"$work/clock_gates.v"
done

# The shift itself runs in well under a second, so the model is compiled without optimization
# to halve the build time.
rm -rf "$work/obj"
timeout 1800 verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module pdv_scan_tb -Mdir "$work/obj" -o pdv_scan_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/tests/scan/pdv_scan_tb.v" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
    "$work/physical_cells.v" "$root/sim/fakeregfile_64x64.v" "$root/sim/fakeram7_64x256.v" \
    >"$work/build.log" 2>&1 || {
    grep '^%Error' "$work/build.log" | head -n 5 >&2
    fail "the bench did not build, see $work/build.log"
}

# shift
lengths=$(awk -F '\t' '
    $1 != "stray" { length_of[$1] = $2 }
    END { for (k = 15; k >= 0; k--) printf "%04x", length_of[k] }' "$work/chains.txt")
inverts=$(awk -F '\t' '$1 != "stray" { mask += $3 * 2 ^ $1 } END { printf "%04x", mask }' "$work/chains.txt")
timeout 600 "$work/obj/pdv_scan_tb" "+lengths=$lengths" "+inverts=$inverts" >"$work/shift.log" 2>&1 ||
    fail "the shift simulation stopped, see $work/shift.log"

# results
verdict=PASS
awk -F '\t' '
    FILENAME == ARGV[1] && $1 != "stray" { length_of[$1] = $2; trace[$1] = $4 }
    FILENAME == ARGV[2] && split($0, word, " ") >= 5 && word[1] == "chain" { shift[word[2]] = word[5] }
    END {
        printf "%5s  %6s  %5s  %s\n", "chain", "length", "shift", "trace"
        for (k = 0; k < 16; k++)
            printf "%5d  %6d  %5s  %s\n", k, length_of[k], (k in shift) ? shift[k] : "none", trace[k]
    }' "$work/chains.txt" "$work/shift.log"
grep '^chain .* FAIL\|^scan_out' "$work/shift.log" || true

[ "$(grep -c '^chain [0-9]* length [0-9]* PASS$' "$work/shift.log")" -eq 16 ] || verdict=FAIL
grep -qx 'SCAN PASS' "$work/shift.log" || verdict=FAIL
[ "$(awk -F '\t' '$1 != "stray" && $4 != "ok"' "$work/chains.txt" | wc -l)" -eq 0 ] || verdict=FAIL

stray=$(awk -F '\t' '$1 == "stray" { print $2 }' "$work/chains.txt")
if [ "$stray" -ne 0 ]; then
    echo "no chain holds $stray flops, for example $(awk -F '\t' '$1 == "stray" { print $3 }' "$work/chains.txt")"
    verdict=FAIL
fi

# The flow writes its own list of chain lengths. It is compared, never used.
if [ -n "$report" ]; then
    [ -f "$report" ] || fail "no chain report $report"
    if ! awk -F '\t' '
        FILENAME == ARGV[1] && $1 != "stray" { length_of[$1] = $2 }
        FILENAME == ARGV[2] && split($0, word, " ") >= 4 && word[1] == "chain" {
            listed[word[2]] = 1
            if (word[4] != length_of[word[2]]) {
                printf "chain %d has %d flops, the flow lists %d\n", word[2], length_of[word[2]], word[4]
                bad = 1
            }
        }
        END {
            for (k = 0; k < 16; k++) {
                if (!(k in listed)) {
                    printf "chain %d is not listed by the flow\n", k
                    bad = 1
                }
            }
            exit bad
        }' "$work/chains.txt" "$report"; then
        verdict=FAIL
    fi
fi

flops=$(awk -F '\t' '$1 != "stray" { sum += $2 } END { print sum }' "$work/chains.txt")
echo "scan-check: $verdict, $flops flops on 16 chains in $netlist"
[ $verdict = PASS ]
