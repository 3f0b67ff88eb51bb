# Table read check set-up and verdict

import argparse
import glob
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def kit_models(design):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for macro in design["macros"]:
        path = f"{kit}/sg13g2_sram/verilog/{macro}.v"
        if os.path.exists(path):
            models.append(path)
    return models


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for pattern in ("*.log", "*.exit", "runs.txt", "sim.f"):
        for path in glob.glob(os.path.join(args.out, pattern)):
            os.remove(path)
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # Check that the module the checker binds into is part of the RTL
    with open(args.checker) as handle:
        targets = re.findall(r"^\s*bind\s+(\w+)", handle.read(), re.M)
    if not targets:
        raise CheckError(f"{args.checker} binds into no module")
    for target in targets:
        defined = False
        for path in design["files"]:
            with open(path) as handle:
                if re.search(rf"^\s*module\s+{target}\b", handle.read(), re.M):
                    defined = True
        if not defined:
            raise CheckError(f"no RTL file of {args.design} defines {target}, which the checker binds into")

    # Write the file list
    folders = design["inc"] + bench["inc"]
    files = ["+define+FUNCTIONAL"] + [f"+incdir+{folder}" for folder in folders]
    files += kit_models(design) + design["files"] + bench["files"] + [args.checker]
    for path in folders + bench["data"]:
        if not os.path.isdir(path):
            raise CheckError(f"folder {path} is missing")
    for path in files:
        if not path.startswith("+") and not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    with open(os.path.join(args.out, "sim.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # List one run for each plusargs entry, with the first clock's period last, as sign-off runs the bench
    period = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"
    runs = []
    for plusargs in bench["plusargs"]:
        runs.append(f"{run_name(plusargs)} {bench['top']} {timescale} {plusargs} +period_ns={period}")
    if not runs:
        raise CheckError(f"{args.design} lists no bench runs")
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(runs) + "\n")
    print(f"table reads: {args.design}, {len(files)} entries in {args.out}/sim.f, {len(runs)} runs")


def judge_run(out, name):
    log = os.path.join(out, f"{name}.log")
    status = os.path.join(out, f"{name}.exit")
    if not os.path.exists(log) or not os.path.exists(status):
        return "no log"
    with open(status) as handle:
        code = handle.read().strip()
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    reads = [line for line in lines if re.search(r"BENCH FAIL table \d+ read", line)]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if reads:
        return f"table read fault: {reads[0][reads[0].index('BENCH FAIL'):]}"
    if code == "124":
        return "timed out"
    if failures:
        return f"bench failed: {failures[0]}"
    if code != "0":
        return f"ended with exit status {code or 'unknown'}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no verdict"
    return None


def judge(args):
    runs_file = os.path.join(args.out, "runs.txt")
    if not os.path.exists(runs_file):
        raise CheckError(f"{runs_file} is missing")
    with open(runs_file) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    if not names:
        raise CheckError("no runs are listed")

    # Report every run before the verdict
    faults = 0
    for name in names:
        fault = judge_run(args.out, name)
        print(f"table reads: {name}: {fault or 'BENCH PASS'}")
        faults += fault is not None
    if faults:
        raise CheckError(f"{faults} of {len(names)} runs failed")
    print(f"table reads: {len(names)} runs passed with no stray table read")


def main():
    parser = argparse.ArgumentParser(description="table read check set-up and verdict")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--checker", default="tb/bvct_tb_table_reads.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (CheckError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"TABLE READS FAIL: {error}")
        return 1
    if args.step == "judge":
        print("TABLE READS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
