# Reset X check set-up and verdict

import argparse
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = ["+define+FUNCTIONAL",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

    # Take the RTL from the design description, or the two levels' netlists
    if args.view == "rtl":
        with open(args.design) as handle:
            design = json.load(handle)
        files += design["files"]
    else:
        files += [args.partition, args.netlist]
    files.append(args.testbench)
    for path in files:
        if not path.startswith("+") and not os.path.exists(path):
            raise CheckError(f"{path} is missing")
    with open(os.path.join(args.out, "sim.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"{args.view}: {len(files) - 1} files in {args.out}/sim.f")


def judge(args):
    log = os.path.join(args.out, "sim.log")
    if not os.path.exists(log):
        raise CheckError(f"{log} is missing")
    with open(log) as handle:
        text = handle.read()
    figures = re.findall(r"^(clk cycles checked|ring_clk cycles checked|words accepted|ring frames sent).*$", text, re.M)
    if len(figures) != 4 or "XCHECK PASS" not in text:
        raise CheckError("the run found X on a control output, saw no traffic, or did not finish")
    period = re.search(r"^clk period ([0-9.]+) ns$", text, re.M)
    if args.period is not None and (not period or abs(float(period.group(1)) - args.period) > 1e-6):
        raise CheckError(f"the run did not clock clk at {args.period} ns")
    for line in re.findall(r"^(?:clk cycles|ring_clk cycles|words accepted|ring frames).*$", text, re.M):
        print(f"{args.view}: {line}")


def period_words(args):
    return "" if args.period is None else f" at {args.period:g} ns"


def main():
    parser = argparse.ArgumentParser(description="reset X check set-up and verdict")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--view", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--partition", default="build/own/bvct_trk/6_final.v")
    parser.add_argument("--netlist", default="build/own/bvct_top/6_final.v")
    parser.add_argument("--testbench", default="tests/reset/reset_xcheck_tb.sv")
    parser.add_argument("--period", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"XCHECK FAIL: {args.view}{period_words(args)}: {error}")
        return 1
    if args.step == "judge":
        print(f"XCHECK PASS: {args.view}{period_words(args)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
