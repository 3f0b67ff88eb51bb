#!/bin/bash
# Equivalence of one level's RTL with a release's, its patches applied

set -euo pipefail
work=${1:-build/eq_rtl}
threads=${2:-4}
budget=${3:-1800}
level=${LEVEL:-bvct_top}
quotient_width=${QUOTIENT_WIDTH:-18}
release=${RELEASE:-52bb152}
revision_rtl=${REVISION_RTL:-rtl}
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}

fail() {
    echo "equiv_rtl: $*" >&2
    exit 5
}

# Check the inputs from the repository's root
[ -e .git ] && [ -d rtl ] || fail "run from the repository's root"
git cat-file -e "$release^{commit}" 2>/dev/null || fail "no commit $release"
git cat-file -e "$release:eco/rtl.patch" 2>/dev/null || fail "release $release has no eco/rtl.patch"
ls "$revision_rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $revision_rtl"
for command in "$SYNTH" "$EQUIV" yosys patch; do
    command -v "$command" > /dev/null || fail "$command is not on PATH"
done

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/release" "$work/in" "$work"/job_*.yaml "$work"/*.log "$work"/report_*.json "$work/verdict.txt"
mkdir -p "$work/release" "$work/in"
echo "equiv_rtl: $level of $revision_rtl against release $release in $work"

# Rebuild the release's RTL, with the change that its eco/rtl.patch carried
echo "equiv_rtl: extracting $release and applying its eco/rtl.patch"
git archive "$release" rtl eco | tar -x -C "$work/release"
patch -s -p1 -d "$work/release" < "$work/release/eco/rtl.patch"

# Pick the slow views, as synthesis reads them, and the level's clocks and resets
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
case $level in
    bvct_top)
        libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
        reference_options=(--blackbox bvct_trk)
        clocks="['clk', 'ring_clk']"
        resets="{rst_n: 0, ring_rst_n: 0}"
        ;;
    bvct_trk)
        libraries+=("$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
        reference_options=(-G "QUOTIENT_WIDTH=$quotient_width")
        clocks="['clk']"
        resets="{rst_n: 0}"
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write both references, the top's with the partitions as black boxes
write_reference() {
    local name=$1
    shift
    echo "equiv_rtl: writing the reference of $name"
    $SYNTH ref --top "$level" "${library_options[@]}" "${reference_options[@]}" \
        --findings "$work/in/$name.findings" --json "$work/in/$name.json" -o "$work/in/$name.v" "$@" \
        > "$work/ref_$name.log" 2>&1 || { cat "$work/ref_$name.log"; fail "no reference of $name"; }
}
write_reference release "$work"/release/rtl/*.v
write_reference revision "$revision_rtl"/*.v

# Lower each reference to Yosys's one-bit cells for the candidate side
# eqcheck reads word-level cells only in the golden and refuses them in the
# candidate, so each job compares one reference with the other one lowered.
lower() {
    local name=$1
    echo "equiv_rtl: lowering the reference of $name to one-bit cells"
    {
        for library in "${libraries[@]}"; do
            echo "read_liberty -lib $library"
        done
        echo "read_verilog -lib $work/in/$name.v.boxes"
        echo "read_json $work/in/$name.json"
        echo "hierarchy -top $level"
        echo "techmap"
        echo "opt_clean"
        echo "write_verilog -noattr -noexpr $work/in/${name}_cells.v"
    } > "$work/in/lower_$name.ys"
    yosys -q -l "$work/lower_$name.log" "$work/in/lower_$name.ys" > /dev/null \
        || { tail -20 "$work/lower_$name.log"; fail "could not lower $name"; }
}
lower release
lower revision

# Write one job for each direction, with free registers compared after both resets
write_job() {
    local golden=$1
    local candidate=$2
    local golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/$golden.findings"; then
        golden_x=dont_care
    fi
    {
        echo "input_paths:"
        echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
        echo "  - ['in/${candidate}_cells.v', 'in/$candidate.v.boxes']"
        echo "verilog_design1_top: '$level'"
        echo "verilog_design2_top: '$level'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
        echo "mode: reset"
        echo "registers: free"
        echo "reset: $resets"
        echo "reset_cycles: 4"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: $clocks"
        echo "constants: {scan_en: 0}"
        echo "control_rule: off"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: report_$golden.json"
        echo "log_file: eqcheck_$golden.log"
    } > "$work/job_$golden.yaml"
}
write_job release revision
write_job revision release

# Run both jobs and keep the verdicts
cd "$work"
worst=0
for golden in release revision; do
    echo "equiv_rtl: golden $golden, at most $budget s"
    start=$(date +%s)
    set +e
    $EQUIV --config "job_$golden.yaml" > "run_$golden.log" 2>&1
    status=$?
    set -e
    elapsed=$(( $(date +%s) - start ))
    case $status in
        0) verdict=equivalent ;;
        1) verdict="not equivalent" ;;
        2) verdict="no answer" ;;
        *) verdict="could not run (exit $status)" ;;
    esac
    echo "golden $golden: $verdict in $elapsed s" | tee -a verdict.txt
    grep -E 'diagnosis|Verdict' "run_$golden.log" | sed 's/^\[[^]]*\] \[[a-z]*\] //' | tail -6
    if [ "$status" -ne 0 ] && [ "$worst" -eq 0 ]; then
        worst=$status
    fi
done

if [ "$worst" -eq 0 ]; then
    echo "equiv_rtl: PASS" | tee -a verdict.txt
else
    echo "equiv_rtl: FAIL" | tee -a verdict.txt
fi
exit $worst
