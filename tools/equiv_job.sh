#!/bin/bash
# Equivalence job for a synthesized level

set -euo pipefail
level=${1:?level}
threads=${2:-8}
quotient_width=${3:-16}
budget=${4:-3600}
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}

# Work in the real folder behind build, since eqcheck refuses a path through a link
work=$(readlink -f build)/eq_${EQUIV_NAME:-$level}
netlist=${NETLIST:-build/$level/synth.v}
stages=build/$level/synth_stages
for input in "$netlist" "$stages/ladder.txt"; do
    [ -e "$input" ] || { echo "equiv_job: missing $input" >&2; exit 5; }
done
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/run.log" "$work/verdict.txt" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
echo "equiv_job: $level in $work"

# Pick the slow views, as synthesis read them
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
case $level in
    bvct_trk)
        libraries+=("$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
        reference_options=(-G "QUOTIENT_WIDTH=$quotient_width")
        clocks="['clk']"
        ;;
    bvct_top)
        libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
        reference_options=(--blackbox bvct_trk)
        clocks="['clk', 'ring_clk']"
        ;;
    *)
        echo "equiv_job: unknown level $level" >&2
        exit 4
        ;;
esac
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write the reference without the scan outputs, which the stitched chains rewire
echo "equiv_job: writing the reference"
$SYNTH ref --top "$level" "${library_options[@]}" "${reference_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" rtl/*.v

# Copy the netlist without its scan outputs
python3 - "$netlist" "$work/in/synth.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
cp -r "$stages" "$work/in/stages"

# Let an x of the reference take any value where the RTL leaves one open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0}"
    if [ "$level" = bvct_top ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run it and keep the verdict
cd "$work"
echo "equiv_job: running, at most $budget s"
start=$(date +%s)
set +e
$EQUIV --config job.yaml > run.log 2>&1
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
case $status in
    0) verdict=equivalent ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    *) verdict="could not run (exit $status)" ;;
esac
echo "$level: $verdict in $elapsed s" | tee verdict.txt
tail -5 run.log
exit $status
