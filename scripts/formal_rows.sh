#!/bin/bash
# Formal proofs of the row buffers

set -euo pipefail
name=${1:?job name}
proof=${2:?proof}
task=${3:?sby task}
rtl=${RTL:-rtl}
bad_patch=${BAD_PATCH:-}
release=${RELEASE:-fd38f49}
timeout=${FORMAL_TIMEOUT:-1800}
expect=${EXPECT:-PASS}
work=build/formal/$name

fail() {
    echo "formal_rows: $*" >&2
    exit 5
}

# Stage the RTL, a bad copy where asked, and the harnesses
for input in "tests/formal/$proof.sby" tests/reference/header_line.patch; do
    [ -f "$input" ] || fail "no $input"
done
ls "$rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/release"
cp "$rtl"/*.v "$work/rtl/"
cp tests/formal/*.v tests/formal/*.sv "tests/formal/$proof.sby" "$work/"
if [ -n "$bad_patch" ]; then
    patch -s -p1 -d "$work" < "$bad_patch" || fail "$bad_patch does not apply"
    echo "formal_rows: $name uses the bad copy of $bad_patch"
fi

# Copy the SRAM views, which stand as black boxes
platform=$FLOW_HOME/platforms/ihp-sg13g2
cp "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" "$work/"

# Take release 3.0's delay and header line under names of their own
git show "$release:rtl/bvct_trk_delay.v" | sed 's/^module bvct_trk_delay\b/module release_trk_delay/' \
    > "$work/release/release_trk_delay.v"
scripts/reference_rtl.sh "$work/reference" tests/reference/header_line.patch > /dev/null
sed 's/^module bvct_header_line\b/module release_header_line/' "$work/reference/rtl/bvct_header_line.v" \
    > "$work/release/release_header_line.v"
grep -q '^module release_trk_delay' "$work/release/release_trk_delay.v" || fail "no release delay module"
grep -q '^module release_header_line' "$work/release/release_header_line.v" || fail "no release header line"

# Run the task, with an undecided proof counted as a failure
echo "formal_rows: $name, task $task of $proof.sby, at most $timeout s"
start=$(date +%s)
set +e
(cd "$work" && timeout "$timeout" sby -f "$proof.sby" "$task" > sby.log 2>&1)
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
[ -n "$result" ] || result="no result (exit $status)"
grep -E 'summary: (engine|Elapsed clock)|Assert failed|failed assertion' "$work/sby.log" | sed 's/^SBY [0-9: ]*//' | tail -4
echo "$name: $result in $elapsed s, $expect expected" | tee "$work/verdict.txt"
[ "$result" = "$expect" ]
