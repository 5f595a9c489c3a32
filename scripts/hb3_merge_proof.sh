#!/usr/bin/env bash
# HB3 quarter sign bit proof
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD:-$root/build/rxdfe}/hb3_proof
limit=900

usage() {
    echo "usage: $0 [-w WORK] [-t SECONDS]" >&2
    exit 2
}

while getopts "w:t:" option; do
    case $option in
        w) work=$OPTARG ;;
        t) limit=$OPTARG ;;
        *) usage ;;
    esac
done

fail() {
    echo "hb3-proof: FAIL $*" >&2
    exit 1
}

# tools and inputs
for tool in yosys timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in rtl/rxdfe_pkg.sv rtl/rxdfe_coeffs_pkg.sv rtl/rxdfe_clock_gate.sv rtl/rxdfe_hb3.sv \
            scripts/hb3_merge_proof.ys; do
    [[ -s $root/$file ]] || fail "missing $root/$file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
log=$work/hb3_merge_proof.log
rm -f "$log"

# run the induction from the repository root, where the script names its sources
echo "hb3-proof: proving quarter_q[36] == quarter_q[35] in rxdfe_hb3 (limit ${limit} s)"
status=0
(cd "$root" && timeout "$limit" yosys -q -l "$log" scripts/hb3_merge_proof.ys) >/dev/null 2>&1 || status=$?
[[ -s $log ]] || fail "yosys wrote no log (exit $status)"

# show the proof's own lines
grep -E "proof-constraint|[Bb]ase case|[Ii]nduction step|Reached maximum|TIMEOUT|^ERROR" "$log" \
    | awk '!seen[$0]++ { print "hb3-proof: " $0 }' || true

[[ $status -ne 124 ]] || fail "timed out after ${limit} s, see $log"
[[ $status -eq 0 ]] || fail "yosys exit $status, see $log"
grep -q "Induction step proven: SUCCESS!" "$log" || fail "no completed induction in $log"
grep -qF 'Import proof-constraint: \quarter_q [36] = \quarter_q [35]' "$log" || fail "the proof is not of quarter_q[36] == quarter_q[35]"
echo "hb3-proof: PASS quarter_q[36] == quarter_q[35]"
