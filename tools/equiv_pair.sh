#!/bin/bash
# Equivalence of two RTL folders at one level

set -euo pipefail
work=${1:?work folder}
golden_rtl=${2:?golden RTL folder}
revised_rtl=${3:?revised RTL folder}
threads=${THREADS:-4}
budget=${BUDGET:-1800}
level=${LEVEL:-bvct_top}
quotient_width=${QUOTIENT_WIDTH:-18}
boxes=${BOXES:-}
added_inputs=${ADDED_INPUTS:-}
plain_rtl=${PLAIN_RTL:-}
golden_parameters=${GOLDEN_PARAMETERS:-}
revised_parameters=${REVISED_PARAMETERS:-}
registers=${REGISTERS:-free}
constants=${CONSTANTS-"{scan_en: 0}"}
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}

fail() {
    echo "equiv_pair: $*" >&2
    exit 5
}

# Check the inputs
ls "$golden_rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $golden_rtl"
ls "$revised_rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $revised_rtl"
for command in "$SYNTH" "$EQUIV" yosys; do
    command -v "$command" > /dev/null || fail "$command is not on PATH"
done

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work"/job_*.yaml "$work"/*.log "$work"/report_*.json "$work/verdict.txt"
mkdir -p "$work/in"
echo "equiv_pair: $level, old $golden_rtl, new $revised_rtl, in $work"

# Pick the slow views and the level's clocks and resets
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
box_options=()
case $level in
    bvct_top)
        libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
        box_options+=(--blackbox bvct_trk)
        clocks="['clk', 'ring_clk']"
        resets="{rst_n: 0, ring_rst_n: 0}"
        ;;
    bvct_trk)
        libraries+=("$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
        golden_parameters="QUOTIENT_WIDTH=$quotient_width $golden_parameters"
        revised_parameters="QUOTIENT_WIDTH=$quotient_width $revised_parameters"
        clocks="['clk']"
        resets="{rst_n: 0}"
        ;;
    bvct_trk_delay)
        clocks="['clk']"
        resets="{}"
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write both references with the named modules as black boxes
write_reference() {
    local name=$1
    local parameters=$2
    shift 2
    local parameter_options=()
    for parameter in $parameters; do
        parameter_options+=(-G "$parameter")
    done
    echo "equiv_pair: writing the reference of $name"
    $SYNTH ref --top "$level" "${library_options[@]}" "${box_options[@]}" "${parameter_options[@]}" \
        --findings "$work/in/$name.findings" --json "$work/in/$name.json" -o "$work/in/$name.v" "$@" \
        > "$work/ref_$name.log" 2>&1 || { cat "$work/ref_$name.log"; fail "no reference of $name"; }
}
write_reference old "$golden_parameters" "$golden_rtl"/*.v
write_reference new "$revised_parameters" "$revised_rtl"/*.v

# Check that the boxes pair, and that the added inputs are all that the
# boxes of the plain old design lack
if [ -n "$boxes" ]; then
    python3 - "$work/in/old.v.boxes" "$work/in/new.v.boxes" <<'PY' || fail "the boxes of the two designs differ"
import sys
texts = [open(name).read().split("*/", 1)[-1] for name in sys.argv[1:]]
sys.exit(texts[0] != texts[1])
PY
    echo "equiv_pair: the boxes of both designs have the same names and pins"
fi
if [ -n "$plain_rtl" ]; then
    write_reference plain "$golden_parameters" "$plain_rtl"/*.v
    python3 - "$work/in/plain.v.boxes" "$work/in/new.v.boxes" $added_inputs <<'PY' \
        || fail "the boxes differ in more than the inputs $added_inputs"
import re
import sys

def pins(name, dropped):
    boxes = {}
    for module, body in re.findall(r"module (\w+)\(.*?\);(.*?)endmodule", open(name).read(), re.S):
        kind = re.sub(r"__[0-9a-f]+$", "", module)
        lines = [line.strip() for line in body.strip().splitlines()]
        kept = sorted(line for line in lines if line[len("input "):-1] not in dropped or not line.startswith("input "))
        boxes.setdefault(kind, set()).add(tuple(kept))
    return boxes

plain = pins(sys.argv[1], sys.argv[3:])
new = pins(sys.argv[2], sys.argv[3:])
print("\n".join("equiv_pair: box %s, %d sets of pins" % (kind, len(lists)) for kind, lists in sorted(new.items())))
sys.exit(plain != new)
PY
    echo "equiv_pair: the boxes differ from the plain old design's in the inputs $added_inputs alone"
fi

# Lower each reference to Yosys's one-bit cells for the candidate side
# eqcheck reads word-level cells only in the golden and refuses them in the
# candidate, so each job compares one reference with the other one lowered.
lower() {
    local name=$1
    echo "equiv_pair: lowering the reference of $name to one-bit cells"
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
lower old
lower new

# Write one job for each direction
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
        if [ "$registers" = paired ]; then
            echo "registers: paired"
        else
            echo "mode: reset"
            echo "registers: free"
            echo "reset: $resets"
            echo "reset_cycles: 4"
        fi
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: $clocks"
        if [ -n "$constants" ]; then
            echo "constants: $constants"
        fi
        echo "control_rule: off"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: report_$golden.json"
        echo "log_file: eqcheck_$golden.log"
    } > "$work/job_$golden.yaml"
}
write_job old new
write_job new old

# Run both jobs and keep the verdicts
cd "$work"
worst=0
for golden in old new; do
    echo "equiv_pair: golden $golden, at most $budget s"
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
    echo "equiv_pair: PASS" | tee -a verdict.txt
else
    echo "equiv_pair: FAIL" | tee -a verdict.txt
fi
exit $worst
