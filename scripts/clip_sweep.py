#!/usr/bin/env python3
"""Judge the clip timing sweep: one bench run of clip_timing per clk period and ring_clk phase.

    clip_sweep.py OUT_DIR PERIOD...

OUT_DIR holds, for each period, the sign-off log PERIOD.log and its bench folder
PERIOD/bench/ with one run log per phase (make clip-sweep writes them). Every run must
end in BENCH PASS, close both passes at a set and a clear in one cycle, and leave no
flag unjudged. A missing period, run or line fails. The table goes to OUT_DIR/summary.txt.
"""

import pathlib
import re
import sys

PASS_LINE = re.compile(r"^pass (\d): the clip met the access at its edge at flag edge (\d+), "
                       r"and came before it at flag edge (\d+) \(phase class (-?\d+)\)$")
DELAYS_LINE = re.compile(r"^(\d+) delays judged, (\d+) left unjudged, (\d+) crossings of the access in (\d+) passes$")
FLAGS_LINE = re.compile(r"^checked the clip flags at (\d+) STATUS reads: (\d+) flags judged, .* (\d+) flags left unjudged$")
OFFSET = re.compile(r"ring_offset_ns=([0-9.]+)")


def judge_run(log):
    """Return (row, problems) for one run log."""
    problems = []
    text = log.read_text(errors="replace").splitlines()
    passes = [m for m in (PASS_LINE.match(line) for line in text) if m]
    delays = [m for m in (DELAYS_LINE.match(line) for line in text) if m]
    flags = [m for m in (FLAGS_LINE.match(line) for line in text) if m]
    verdict = "BENCH PASS" in text
    if not verdict:
        fails = [line for line in text if line.startswith("BENCH FAIL")]
        problems.append(fails[0] if fails else "no BENCH PASS")
    if len(passes) != 2:
        problems.append(f"{len(passes)} passes closed, 2 wanted")
    if len(delays) != 1:
        problems.append("no line of delays judged")
    elif delays[0].group(3) != delays[0].group(4):
        problems.append(f"{delays[0].group(3)} crossings in {delays[0].group(4)} passes")
    if len(flags) != 1:
        problems.append("no line of flags judged")
    elif flags[0].group(3) != "0":
        problems.append(f"{flags[0].group(3)} flags left unjudged")
    row = {
        "edges": " ".join(m.group(2) for m in passes) or "-",
        "classes": " ".join(m.group(4) for m in passes) or "-",
        "judged": delays[0].group(1) if delays else "-",
        "unjudged": delays[0].group(2) if delays else "-",
        "flags": flags[0].group(2) if flags else "-",
    }
    return row, problems


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clip_sweep.py OUT_DIR PERIOD...")
    out_dir = pathlib.Path(sys.argv[1])
    periods = sys.argv[2:]
    lines = ["period_ns  ring_offset_ns  access_edges  classes        delays_judged  delays_unjudged  flags_judged  result"]
    failures = []
    for period in periods:
        bench = out_dir / period / "bench"
        logs = sorted(log for log in bench.glob("run.*.log") if "clip_timing" in log.name) if bench.is_dir() else []
        if not logs:
            failures.append(f"{period} ns: no run logs in {bench}")
            continue
        for log in logs:
            offset = OFFSET.search(log.name)
            if not offset:
                failures.append(f"{log}: no ring offset in its name")
                continue
            row, problems = judge_run(log)
            result = "pass" if not problems else "FAIL " + "; ".join(problems)
            lines.append(f"{period:<10} {offset.group(1):<15} {row['edges']:<13} {row['classes']:<14} "
                         f"{row['judged']:<14} {row['unjudged']:<16} {row['flags']:<13} {result}")
            if problems:
                failures.append(f"{period} ns, ring offset {offset.group(1)} ns: " + "; ".join(problems))
    summary = out_dir / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("CLIP SWEEP FAIL:")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)
    print(f"CLIP SWEEP PASS: {len(lines) - 1} runs at {len(periods)} periods")


if __name__ == "__main__":
    main()
