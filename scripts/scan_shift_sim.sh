#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/rxdfe}
database=$build/db/3_1_stitch.odb
netlist=""
chains=$build/reports/chains.txt
work=$build/scan_shift

usage() {
    echo "usage: $0 [-d DATABASE | -n NETLIST] [-c CHAINS] [-w WORK]" >&2
    exit 2
}

while getopts "d:n:c:w:" option; do
    case $option in
        d) database=$OPTARG ;;
        n) netlist=$OPTARG ;;
        c) chains=$OPTARG ;;
        w) work=$OPTARG ;;
        *) usage ;;
    esac
done

fail() {
    echo "shift: FAIL $*" >&2
    exit 1
}

# tools and inputs
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $srams/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            $srams/sky130_sram_2kbyte_1rw1r_32x512_8.v "$chains"; do
    [[ -s $file ]] || fail "missing $file"
done
mkdir -p "$work"

# write the netlist from the database unless one is given
if [[ -z $netlist ]]; then
    command -v openroad >/dev/null || fail "openroad not found"
    [[ -s $database ]] || fail "missing $database"
    netlist=$work/stitched.v
    echo "shift: writing $netlist from $database"
    SCAN_DB=$database SCAN_NETLIST=$netlist openroad -no_init -exit "$root/scripts/scan_shift_netlist.tcl" \
        > "$work/netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/netlist.log"
fi
[[ -s $netlist ]] || fail "missing $netlist"

# chain lengths, checked against the netlist
echo "shift: reading $chains"
plusargs=$(python3 "$root/scripts/scan_shift_chains.py" "$chains" "$netlist") || fail "chain report not usable"

# The kit's SRAM models use their array before declaring it and carry no timescale, which
# Icarus rejects. Compile a copy with the declaration moved up and the access messages off.
for model in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed -e '1i `timescale 1ns / 1ps' \
        -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^\( *parameter VERBOSE = \)1/\10/' \
        -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        "$srams/$model.v" > "$work/$model.v"
    [[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$model.v") -eq 1 ]] || fail "could not adapt $model.v"
done

# compile and run
echo "shift: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/shift.vvp" -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$netlist" "$root/scripts/scan_shift_tb.sv" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log" >&2; fail "compilation failed, see $work/compile.log"; }

echo "shift: simulating"
status=0
vvp -n "$work/shift.vvp" $plusargs 2>&1 | tee "$work/shift.log" || status=$?
grep -q "^shift: FAIL scan_en" "$work/shift.log" && fail "scan_en low at a scan_clk rising edge, see $work/shift.log"
grep -q "^shift: scan_en high at \([0-9]*\) of \1 scan_clk rising edges" "$work/shift.log" \
    || fail "no scan_en count in $work/shift.log"
[[ $status -eq 0 ]] || fail "simulation exited with $status"
grep -q "^shift: PASS all 8 chains" "$work/shift.log" || fail "no pass line in $work/shift.log"
