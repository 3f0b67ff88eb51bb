#!/usr/bin/env python3
"""Power breakdown by group and by unit"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

GROUPS = ("clock", "register", "logic", "macro", "physical")
GROUP_TITLES = {
    "clock": "clock network",
    "register": "registers",
    "logic": "combinational logic",
    "sram": "SRAMs",
    "partition": "partitions",
    "leakage": "leakage, all cells",
}
REPORT_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "leakage_power_mw", "period_clk_ns")
CLOCK_TREE = "clock tree"
FEEDTHROUGH = "ports, feed-through"
PHYSICAL = "cells without outputs"


class BreakdownError(Exception):
    pass


def fail(text):
    raise BreakdownError(text)


def read_table(path, header, converters):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != list(header):
        fail(f"{path} line 1 is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]}")
        row = {}
        for key, value in zip(header, fields):
            try:
                row[key] = converters.get(key, str)(value)
            except ValueError:
                fail(f"{path} line {number} has {key} {value!r}, which is not understood")
        rows.append(row)
    return rows


def power_value(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def activity_value(text):
    if text == "-":
        return None
    value = power_value(text)
    if value < 0:
        raise ValueError(text)
    return value


def read_report(path, period):
    if not os.path.isfile(path):
        fail(f"report {path} is missing")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"report {path} is not understood: {error}")
    for name in REPORT_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"report {path} has no figure {name}")
    if abs(figures["period_clk_ns"] - period) > 0.0005:
        fail(f"report {path} is at {figures['period_clk_ns']} ns, the breakdown at {period} ns")
    return figures


# Units by instance name
def split_name(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def named_unit(name, level):
    if name.startswith("spare_c"):
        return "spares"
    parts = split_name(name)
    if len(parts) == 1:
        if level == "bvct_trk" and re.match(r"(pipe_valid\[\d+\]|issue_valid)\$", name):
            return "valid chain"
        if level == "bvct_top" and re.fullmatch(r"u_trk\d", name):
            return name
        return None
    path = [part for part in parts[:-1] if part != "u_stage"]
    if path == ["u_sequencer"] and parts[-1].startswith("line_header"):
        return "u_sequencer.line_header"
    if path[0] == "u_ring_crossing" and path[-1].startswith("u_sync"):
        return "u_ring_crossing"
    return ".".join(path)


def is_gate_unit(unit):
    return split_name(unit)[-1].startswith("u_gate")


def gate_owner(unit):
    return ".".join(split_name(unit)[:-1])


def block_of(unit):
    if unit in (CLOCK_TREE, FEEDTHROUGH, PHYSICAL, "spares", "valid chain"):
        return unit
    if unit.startswith("u_sequencer.g_broadcast") or unit.startswith("u_egress.g_return"):
        return ".".join(split_name(unit)[:2])
    if unit == "u_sequencer.line_header":
        return unit
    return split_name(unit)[0]


class Design:
    def __init__(self, level, instances, pins):
        self.level = level
        self.instances = {row["instance"]: row for row in instances}
        self.pins = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for row in pins:
            instance = row["instance"]
            if instance != "-" and instance not in self.instances:
                fail(f"pin {instance}.{row['pin']} belongs to no instance of the power table")
            if instance != "-":
                self.pins[instance].append(row)
            if row["net"] == "-":
                continue
            port = instance == "-"
            drives = (row["direction"] == "output") != port or (port and row["direction"] == "inout")
            (self.drivers if drives else self.loads)[row["net"]].append(row)
        self.unit = {}
        for name, row in self.instances.items():
            unit = named_unit(name, level)
            if unit is not None and (row["group"] in ("register", "macro") or "." in name or unit == "spares"):
                self.unit[name] = unit

    def output_nets(self, name):
        return [pin["net"] for pin in self.pins[name] if pin["direction"] == "output" and pin["net"] != "-"]

    def input_nets(self, name):
        return [pin["net"] for pin in self.pins[name] if pin["direction"] == "input" and pin["net"] != "-"]

    def is_partition(self, name):
        return self.instances.get(name, {}).get("master") == "bvct_trk"

    def is_free_cell(self, name):
        return name not in self.unit and self.instances[name]["group"] in ("logic", "clock")

    # Count the register and macro input pins of each unit that a cell's output reaches
    def forward_sinks(self, start):
        memo = self._forward
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            loads = [load for net in self.output_nets(name) for load in self.loads[net] if load["instance"] != "-"]
            if not expanded:
                stack.append((name, True))
                memo_pending = self._pending
                memo_pending.add(name)
                for load in loads:
                    other = load["instance"]
                    if self.is_free_cell(other) and other not in memo and other not in memo_pending:
                        stack.append((other, False))
                continue
            counts = collections.Counter()
            for load in loads:
                other = load["instance"]
                if self.is_free_cell(other):
                    counts.update(memo.get(other, {}))
                elif other in self.unit and not self.is_partition(other):
                    counts[self.unit[other]] += 1
            self._pending.discard(name)
            memo[name] = counts
        return memo[start]

    # Count the registers and macros of each unit whose outputs feed a cell
    def backward_sources(self, start):
        counts = collections.Counter()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            for net in self.input_nets(name):
                for driver in self.drivers[net]:
                    other = driver["instance"]
                    if other == "-" or other in seen:
                        continue
                    seen.add(other)
                    if self.is_free_cell(other):
                        stack.append(other)
                    elif other in self.unit and not self.is_partition(other):
                        counts[self.unit[other]] += 1
        return counts

    # Sinks of a clock cell through buffers and inverters, a gate standing for its owner
    def clock_sinks(self, start):
        units = set()
        stack = [start]
        seen = {start}
        while stack:
            name = stack.pop()
            for net in self.output_nets(name):
                for load in self.loads[net]:
                    other = load["instance"]
                    if other == "-" or other in seen:
                        continue
                    seen.add(other)
                    if other in self.unit:
                        unit = self.unit[other]
                        units.add(gate_owner(unit) if is_gate_unit(unit) else unit)
                    elif self.instances[other]["group"] == "clock":
                        stack.append(other)
                    else:
                        units.add(None)
        return units

    def is_clock_driver(self, driver):
        if driver["instance"] == "-":
            return driver["pin"] in ("clk", "ring_clk")
        return self.instances[driver["instance"]]["group"] == "clock"

    # The clock gate above a cell, or None for the free tree
    def gate_above(self, start):
        name = start
        seen = set()
        while name not in seen:
            seen.add(name)
            nets = [pin["net"] for pin in self.pins[name] if pin["direction"] == "input" and pin["net"] != "-"
                    and any(self.is_clock_driver(driver) for driver in self.drivers[pin["net"]])]
            if not nets:
                return None
            drivers = [d["instance"] for d in self.drivers[nets[0]]]
            if not drivers or drivers[0] == "-":
                return None
            driver = drivers[0]
            if self.instances[driver]["group"] != "clock":
                return None
            if driver in self.unit and is_gate_unit(self.unit[driver]):
                return self.unit[driver]
            name = driver
        return None

    def attribute(self):
        self._forward = {}
        self._pending = set()
        shares = {}
        rules = collections.Counter()
        for name, row in self.instances.items():
            if name in self.unit:
                shares[name] = {self.unit[name]: 1.0}
                rules["by name"] += 1
                continue
            group = row["group"]
            if group == "physical" or not any(pin["direction"] == "output" for pin in self.pins[name]):
                shares[name] = {PHYSICAL: 1.0}
                rules["no output"] += 1
                continue
            if group in ("register", "macro"):
                continue
            if group == "clock":
                gate = self.gate_above(name)
                if gate is not None:
                    shares[name] = {gate: 1.0}
                    rules["clock, gated branch"] += 1
                    continue
                sinks = self.clock_sinks(name)
                if len(sinks) == 1 and None not in sinks and not re.fullmatch(r"u_trk\d", next(iter(sinks))):
                    shares[name] = {next(iter(sinks)): 1.0}
                    rules["clock, free branch of one unit"] += 1
                else:
                    shares[name] = {CLOCK_TREE: 1.0}
                    rules["clock, shared tree"] += 1
                continue
            counts = self.forward_sinks(name)
            rule = "logic, forward"
            if not counts:
                counts = self.backward_sources(name)
                rule = "logic, backward"
            if not counts:
                shares[name] = {FEEDTHROUGH: 1.0}
                rules["logic, between ports"] += 1
                continue
            total = sum(counts.values())
            shares[name] = {unit: count / total for unit, count in counts.items()}
            rules[rule] += 1
        missing = sorted(set(self.instances) - set(shares))
        if missing:
            fail(f"{len(missing)} instances are assigned to no unit, first {', '.join(missing[:5])}")
        return shares, rules


def main():
    parser = argparse.ArgumentParser(description="Power breakdown by group and by unit")
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True, choices=("bvct_trk", "bvct_top"))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--data", required=True, help="folder of the power session's tables")
    parser.add_argument("--report", required=True, help="sign-off report of the configuration")
    parser.add_argument("--partition-report", help="sign-off report of the partition at the same grade")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return breakdown(args)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {args.config}: {error}")
        return 1


def breakdown(args):
    print(f"power breakdown: {args.config} at {args.period} ns")
    report = read_report(args.report, args.period)
    partition_mw = None
    if args.level == "bvct_top":
        if not args.partition_report:
            fail("the top needs the partition's report")
        partition_mw = read_report(args.partition_report, args.period)["power_mw"]
        print(f"power breakdown: each partition at {partition_mw:.3f} mW from {args.partition_report}")

    # Read the power session's tables
    watts = {key: power_value for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    instances = read_table(os.path.join(args.data, "instances.tsv"),
                           ("instance", "master", "group") + tuple(watts), watts)
    pins = read_table(os.path.join(args.data, "pins.tsv"), ("instance", "pin", "direction", "net", "rate", "duty"),
                      {"rate": activity_value, "duty": activity_value})
    design_groups = {row["group"]: row for row in read_table(os.path.join(args.data, "design.tsv"),
                                                             ("group",) + tuple(watts), watts)}
    for row in instances:
        if row["group"] not in GROUPS:
            fail(f"instance {row['instance']} has group {row['group']}, which is not understood")
        if abs(row["internal_w"] + row["switching_w"] + row["leakage_w"] - row["total_w"]) > 1e-12 + 1e-6 * abs(row["total_w"]):
            fail(f"instance {row['instance']} has parts that do not add up to its total")
    for row in pins:
        if row["direction"] not in ("input", "output", "inout"):
            fail(f"pin {row['instance']}.{row['pin']} has direction {row['direction']}, which is not understood")
    print(f"power breakdown: {len(instances)} instances, {len(pins)} pins")

    # Check the sort into groups against the design's own totals
    mw = 1e3
    sums = collections.defaultdict(float)
    for row in instances:
        sums[row["group"]] += row["total_w"]
    for group in ("clock", "register", "logic", "macro"):
        if group not in design_groups:
            fail(f"design.tsv has no group {group}")
        if abs(sums[group] - design_groups[group]["total_w"]) > 1e-4 * design_groups["total"]["total_w"]:
            fail(f"the {group} cells give {sums[group] * mw:.3f} mW, the design's own total {design_groups[group]['total_w'] * mw:.3f} mW")

    # Split each cell's power into its group and unit
    design = Design(args.level, instances, pins)
    shares, rules = design.attribute()
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    groups = collections.defaultdict(float)
    for row in instances:
        name = row["instance"]
        group = row["group"]
        if group == "macro":
            group = "partition" if design.is_partition(name) else "sram"
        if group == "physical":
            group = "logic"
        if group == "partition":
            power = {"dynamic": partition_mw, "leakage": 0.0}
        else:
            power = {"dynamic": (row["internal_w"] + row["switching_w"]) * mw, "leakage": row["leakage_w"] * mw}
        groups[group] += power["dynamic"]
        groups["leakage"] += power["leakage"]
        if group == "register":
            flops[design.unit[name]] += 1
        for unit, share in shares[name].items():
            units[unit][group] += share * (power["dynamic"] + power["leakage"])
            units[unit]["leakage"] += share * power["leakage"]
    total = sum(groups.values())
    unit_total = sum(sum(value for key, value in columns.items() if key != "leakage") for columns in units.values())
    if abs(unit_total - total) > 1e-6 * total:
        fail(f"the units give {unit_total:.6f} mW, the groups {total:.6f} mW")

    # Clock branches: the shared tree, each unit's free branch, and the gated branches
    clock_rate = next((pin["rate"] for pin in pins if pin["instance"] == "-" and pin["pin"] == "clk"), None)
    if not clock_rate:
        fail("clk has no workload activity")
    branches = collections.defaultdict(float)
    gates = {}
    for row in instances:
        name = row["instance"]
        if row["group"] == "clock":
            target = next(iter(shares[name]))
            power = row["total_w"] * mw
            if name in design.unit:
                branches["clock gates"] += power
                rates = {pin["pin"]: pin for pin in design.pins[name]}
                if "GCLK" in rates and "CLK" in rates and rates["CLK"]["rate"]:
                    gates[design.unit[name]] = rates["GCLK"]["rate"] / rates["CLK"]["rate"]
            elif target == CLOCK_TREE:
                branches["shared tree"] += power
            elif is_gate_unit(target):
                branches["gated branches, buffers"] += power
            else:
                branches["free branches, buffers"] += power
    registers = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for row in instances:
        if row["group"] != "register":
            continue
        name = row["instance"]
        kind = "gated" if design.gate_above(name) else "free"
        outputs = [pin["rate"] or 0.0 for pin in design.pins[name] if pin["direction"] == "output"]
        entry = registers[kind]
        entry[0] += 1
        entry[1] += row["total_w"] * mw
        if max(outputs, default=0.0) == 0.0:
            entry[2] += 1
            entry[3] += row["total_w"] * mw

    # Report
    difference = 100.0 * (total - report["power_mw"]) / report["power_mw"]
    lines = []
    lines.append(f"Power breakdown of {args.config}, clk at {args.period} ns, typical corner, workload activity")
    lines.append("")
    lines.append("By group (mW)")
    lines.append(f"{'group':30s} {'power':>10s} {'sign-off':>10s}")
    signoff_groups = {
        "clock": report["clock_power_mw"], "register": report["sequential_power_mw"],
        "logic": report["combinational_power_mw"], "leakage": report["leakage_power_mw"]}
    macros = report["macro_power_mw"]
    group_order = ["clock", "register", "logic", "sram"] + (["partition"] if partition_mw is not None else []) + ["leakage"]
    for group in group_order:
        other = signoff_groups.get(group)
        if group == "sram":
            other = macros - 4 * partition_mw if partition_mw is not None else macros
        if group == "partition":
            other = 4 * partition_mw
        lines.append(f"{GROUP_TITLES[group]:30s} {groups[group]:10.3f} {other:10.3f}")
    lines.append(f"{'total':30s} {total:10.3f} {report['power_mw']:10.3f}")
    lines.append("Sign-off's groups each hold their own leakage, which the breakdown gives apart.")
    lines.append("")
    lines.append("Clock network by branch (mW)")
    for key in ("shared tree", "free branches, buffers", "clock gates", "gated branches, buffers"):
        lines.append(f"{key:30s} {branches[key]:10.3f}")
    lines.append("")
    lines.append("Registers by clock (mW)")
    lines.append(f"{'clock':10s} {'flops':>6s} {'power':>10s} {'uW/flop':>8s} {'idle':>6s} {'uW/idle':>8s}")
    for kind in ("free", "gated"):
        count, power, idle, idle_power = registers[kind]
        lines.append(f"{kind:10s} {count:6d} {power:10.3f} {1e3 * power / max(count, 1):8.2f} {idle:6d} "
                     f"{1e3 * idle_power / max(idle, 1):8.2f}")
    lines.append("An idle flop's output never toggles in the workload, so its power is that of its clock pin.")
    lines.append("")

    columns = ("register", "logic", "clock", "sram", "partition")
    header = f"{'unit':40s} {'flops':>6s} {'regs':>8s} {'logic':>8s} {'clock':>8s} {'macro':>8s} {'total':>8s} {'share':>6s}"

    def unit_line(label, count, values):
        unit_sum = sum(values[key] for key in columns)
        macro = values["sram"] + values["partition"]
        return (f"{label:40s} {count:6d} {values['register']:8.3f} {values['logic']:8.3f} {values['clock']:8.3f} "
                f"{macro:8.3f} {unit_sum:8.3f} {100 * unit_sum / total:5.1f}%")

    blocks = collections.defaultdict(lambda: collections.defaultdict(float))
    block_flops = collections.Counter()
    for unit, values in units.items():
        for key, value in values.items():
            blocks[block_of(unit)][key] += value
        block_flops[block_of(unit)] += flops[unit]
    lines.append("By block, clock gates and their branches included (mW)")
    lines.append(header)
    for block in sorted(blocks, key=lambda b: -sum(blocks[b][k] for k in columns)):
        lines.append(unit_line(block, block_flops[block], blocks[block]))
    lines.append("")
    lines.append("By unit (mW); a gate's row holds the gate and the clock buffers below it")
    lines.append(header + f" {'enable':>7s}")
    for unit in sorted(units):
        enable = f" {100 * gates[unit]:6.1f}%" if unit in gates else ""
        lines.append(unit_line(unit, flops[unit], units[unit]) + enable)
    lines.append("")
    lines.append("Cells by rule of attribution")
    for rule, count in sorted(rules.items()):
        lines.append(f"{rule:40s} {count:6d}")
    lines.append("")
    lines.append(f"breakdown total {total:.3f} mW, sign-off power_mw {report['power_mw']:.3f} mW, "
                 f"difference {difference:+.2f}%")
    text = "\n".join(lines) + "\n"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "breakdown.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "block", "flops", "register_mw", "logic_mw", "clock_mw", "macro_mw", "leakage_mw",
                         "total_mw", "clock_enable"])
        for unit in sorted(units):
            values = units[unit]
            writer.writerow([unit, block_of(unit), flops[unit]] + [f"{values[k]:.6f}" for k in ("register", "logic", "clock")]
                            + [f"{values['sram'] + values['partition']:.6f}", f"{values['leakage']:.6f}",
                               f"{sum(values[k] for k in columns):.6f}", f"{gates[unit]:.4f}" if unit in gates else ""])
    with open(os.path.join(args.out, "breakdown.json"), "w") as handle:
        json.dump({"config": args.config, "period_ns": args.period, "total_mw": total,
                   "signoff_power_mw": report["power_mw"], "difference_pct": difference,
                   "groups_mw": dict(groups), "clock_branches_mw": dict(branches),
                   "registers_by_clock": {kind: dict(zip(("flops", "power_mw", "idle_flops", "idle_power_mw"), value))
                                          for kind, value in registers.items()},
                   "units_mw": {unit: dict(values) for unit, values in units.items()},
                   "flops": dict(flops), "clock_enable": gates, "rules": dict(rules)}, handle, indent=1)
    print(text, end="")
    print(f"wrote {args.out}/breakdown.txt, .csv and .json")
    if abs(difference) > args.tolerance:
        fail(f"the breakdown's total {total:.3f} mW is {difference:+.2f}% off sign-off's {report['power_mw']:.3f} mW, "
             f"over {args.tolerance}%")
    print(f"POWER BREAKDOWN PASS: {args.config}: {total:.3f} mW against sign-off's {report['power_mw']:.3f} mW "
          f"({difference:+.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
