# Scan chain tracing and shift simulation set-up

import argparse
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "A_DOUT"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE = re.compile(r"^spare_")
SPARE_KINDS = ("flop", "mux", "nand2", "nor2", "inv", "nand3", "aoi21", "oai21")
MAP_PIN = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=(\S+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    modules = {}
    with open(path) as handle:
        words = list(tokens(handle.read()))
    i = 0
    module = None
    while i < len(words):
        word = words[i]
        if word == "module":
            module = Module(words[i + 1])
            modules[module.name] = module
            i = words.index(";", i) + 1
        elif word == "endmodule":
            module = None
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", i)
            body = words[i + 1:end]
            bounds = None
            if body and body[0] == "[":
                bounds = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if word != "wire":
                    module.ports.append(name)
                    module.direction[name] = word
                    module.width[name] = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
            i = end + 1
        elif word == "assign":
            raise ChainError(f"{path}: assign statements are not handled")
        else:
            cell, name = word, words[i + 1]
            end = words.index(";", i)
            module.instances[name] = (cell, parse_connections(words[i + 2:end], module))
            i = end + 1
    return modules


def expand(words, module):
    """Return the bit nets of one connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits.extend(expand(part, module))
                part = []
            else:
                part.append(word)
        return bits
    if re.match(r"\d+'", words[0]):
        return [f"const:{words[0]}"]
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]
    return [name]


def parse_connections(words, module):
    pins = {}
    depth = 0
    i = 0
    while i < len(words):
        if words[i] == "." and depth == 1:
            pin = words[i + 1]
            start = i + 3
            level = 1
            j = start
            while level:
                if words[j] == "(":
                    level += 1
                elif words[j] == ")":
                    level -= 1
                j += 1
            pins[pin] = expand(words[start:j - 1], module)
            i = j
            continue
        if words[i] == "(":
            depth += 1
        elif words[i] == ")":
            depth -= 1
        i += 1
    return pins


def pin_bits(pin, nets, block):
    """Map a pin to [(pin bit name, net)], most significant bit first as in the netlist."""
    if block is None or block.width.get(pin, 1) == 1 and pin not in block.ranges:
        return [(pin, net) for net in nets]
    high, low = block.ranges[pin]
    step = -1 if high >= low else 1
    return list(zip([f"{pin}[{k}]" for k in range(high, low + step, step)], nets))


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets, block):
                    self.pins[(name, bit)] = net
                    output = block.direction.get(pin) == "output" if block else pin in OUTPUT_PINS
                    if output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))

    def cell(self, name):
        return self.module.instances[name][0]

    def scan_outputs(self):
        bits = set()
        for port in self.module.ports:
            if self.module.direction[port] == "output":
                bits.update(expand([port], self.module))
        return {bit for bit in bits if bit.startswith("scan_out[")}

    def chain_sinks(self, net, inverted):
        """Follow a net through buffers and inverters to the chain inputs it reaches."""
        sinks = []
        outputs = self.scan_outputs()
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                sinks.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if cell in self.blocks and pin.startswith("scan_in["):
                    sinks.append(("block", (name, pin), inverted))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    sinks.append(("flop", name, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pins[(name, "X")], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pins[(name, "Y")], not inverted))
        return sinks

    def tied_low(self, name, pin):
        """Tell whether a cell's input is driven by a tie-low cell."""
        net = self.pins.get((name, pin))
        if net not in self.driver:
            return False
        return self.cell(self.driver[net][0]).startswith("sg13g2_tielo")

    def clock_root(self, flop):
        net = self.pins.get((flop, "CLK"))
        for _ in range(200):
            if net in self.module.direction or re.sub(r"\[\d+\]$", "", net or "") in self.module.direction:
                return net
            if net not in self.driver:
                return "undriven"
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[(name, "A")]
            elif CLOCK_GATE.match(cell):
                net = self.pins[(name, "CLK")]
            elif re.match(r"^sg13g2_nor2_", cell) and self.tied_low(name, "B"):
                # A NOR2 whose other input is tied low inverts, as a spare in a clock pair does
                net = self.pins[(name, "A")]
            else:
                return f"{cell} {name}"
        return "unknown"


def read_spare_map(path):
    """Read a spare map into {instance: {"kind", "target", "pins"}}, one used spare a line."""
    used = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if len(words) < 4:
                faults.append(f"{where} does not parse")
                continue
            name, kind, target = words[:3]
            if kind not in SPARE_KINDS or not re.match(rf"^spare_c\d+_{kind}\d+$", name):
                faults.append(f"{where}: unknown spare {name} of kind {kind}")
                continue
            if name in used:
                faults.append(f"{where}: {name} is mapped twice")
                continue
            pins = {}
            for word in words[3:]:
                match = MAP_PIN.match(word)
                if not match or match.group(1) in pins:
                    faults.append(f"{where} does not parse at {word}")
                    break
                pins[match.group(1)] = match.group(2)
            else:
                used[name] = {"kind": kind, "target": target, "pins": pins}
    if faults:
        raise ChainError(f"{len(faults)} faults in the spare map: {'; '.join(faults[:4])}")
    print(f"read {path}: {len(used)} used spares")
    return used


def check_spare_map(module, used):
    """Hold each used spare of a netlist to the nets that the map gives its pins."""
    faults = []
    for name, entry in sorted(used.items()):
        if name not in module.instances:
            faults.append(f"{name} is not in {module.name}")
            continue
        cell, connections = module.instances[name]
        if entry["kind"] == "flop" and not SCAN_FLOP.match(cell):
            faults.append(f"{name} is {cell}, not a scan flop")
        # The map gives nets as the layout database names them, with escaped brackets
        mapped = {pin: re.sub(r"\\(.)", r"\1", net) for pin, net in entry["pins"].items()}
        found = {pin: nets[0] for pin, nets in connections.items() if len(nets) == 1}
        for pin in sorted(set(mapped) | set(found)):
            if pin not in mapped:
                faults.append(f"{name}/{pin} is on {found[pin]}, and the map leaves the pin out")
            elif mapped[pin] != found.get(pin):
                faults.append(f"{name}/{pin} is on {found.get(pin, 'no net')}, not {mapped[pin]}")
    if faults:
        raise ChainError(f"{len(faults)} used spares of {module.name} are not as mapped: {'; '.join(faults[:4])}")


def trace_chains(netlist, chain_count, through, used=None):
    """Trace each chain from scan_in[i] to a scan output; return a list of chain records."""
    chains = []
    taken = {}
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        inverted = False
        length = 0
        flops = []
        path = []
        while True:
            sinks = netlist.chain_sinks(net, inverted)
            where = f"chain {index} after {length} flops, net {net}"
            if not sinks:
                raise ChainError(f"{where} reaches no scan input or scan output")
            if len(sinks) > 1:
                listed = ", ".join(str(sink[1]) for sink in sinks[:4])
                raise ChainError(f"{where} reaches {len(sinks)} chain inputs: {listed}")
            kind, what, inverted = sinks[0]
            if kind == "port":
                if what != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {what}, not at scan_out[{index}]")
                break
            if kind == "flop":
                if what in taken:
                    raise ChainError(f"{where} runs into {what} a second time (chain {taken[what]})")
                taken[what] = index
                flops.append(what)
                length += 1
                net = netlist.pins.get((what, "Q"))
                if net is None:
                    raise ChainError(f"{where}: flop {what} drives no net from Q")
                continue
            name, pin = what
            bit = int(pin[len("scan_in["):-1])
            block_length, block_inverted = through[bit]
            path.append(f"{name}[{bit}]")
            length += block_length
            inverted = inverted ^ block_inverted
            net = netlist.pins.get((name, f"scan_out[{bit}]"))
            if net is None:
                raise ChainError(f"{where}: {name}/scan_out[{bit}] is on no net")
        clocks = sorted({netlist.clock_root(flop) for flop in flops})
        chains.append({"index": index, "length": length, "inverted": inverted,
                       "own": len(flops), "path": path, "clocks": clocks})

    # Leave the spare flops out by name: they are on no chain, and their clock is tied low
    all_flops = [name for name, (cell, _) in netlist.module.instances.items() if SCAN_FLOP.match(cell)]
    if used is None:
        spares = [name for name in all_flops if name not in taken and SPARE.match(name)]
        orphans = [name for name in all_flops if name not in taken and not SPARE.match(name)]
        print(f"{netlist.module.name}: {len(taken)} flops on chains, {len(spares)} spare flops left out by name")
        return chains, orphans

    # With a spare map, a used spare flop is a register and must be on a chain, and an unused one must not
    spares = [name for name in all_flops if name not in taken and SPARE.match(name) and name not in used]
    orphans = [name for name in all_flops if name not in taken and (name in used or not SPARE.match(name))]
    on_chains = [name for name in taken if name in used]
    stray = [name for name in taken if SPARE.match(name) and name not in used]
    print(f"{netlist.module.name}: {len(taken)} flops on chains, {len(on_chains)} of them used spares, "
          f"{len(spares)} unused spare flops left out by name")
    if stray:
        raise ChainError(f"{len(stray)} spare flops that the map leaves unused are on a chain, first {stray[0]}")
    return chains, orphans


def scan_ports(module):
    if "scan_in" not in module.ranges:
        raise ChainError(f"module {module.name} has no scan_in bus")
    high, low = module.ranges["scan_in"]
    return abs(high - low) + 1


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    used = read_spare_map(args.spare_map) if args.spare_map else None
    partition = read_netlist(args.partition)["bvct_trk"]
    print(f"read {args.partition}: {len(partition.instances)} instances")
    trk_used = used if args.level == "bvct_trk" else None
    if trk_used is not None:
        check_spare_map(partition, trk_used)
    trk_chains, orphans = trace_chains(Netlist(partition, {}), scan_ports(partition), {}, trk_used)
    if orphans:
        raise ChainError(f"{len(orphans)} scan flops of bvct_trk are on no chain, first {orphans[0]}")
    chains = trk_chains
    expected_clocks = {chain["index"]: ["clk"] for chain in chains}
    if args.level == "bvct_top":
        modules = read_netlist(args.netlist)
        top = modules["bvct_top"]
        print(f"read {args.netlist}: {len(top.instances)} instances")
        through = {chain["index"]: (chain["length"], chain["inverted"]) for chain in trk_chains}
        if used is not None:
            check_spare_map(top, used)
        chains, orphans = trace_chains(Netlist(top, {"bvct_trk": partition}), scan_ports(top), through, used)
        if orphans:
            raise ChainError(f"{len(orphans)} scan flops of bvct_top are on no chain, first {orphans[0]}")
        expected_clocks = {chain["index"]: ["clk"] for chain in chains}
        expected_clocks[len(chains) - 1] = ["ring_clk"]

    # Report and check each chain's clock
    faults = 0
    print(f"{'chain':>5} {'flops':>6} {'own':>5} {'inverted':>8}  clock      through")
    for chain in chains:
        index = chain["index"]
        print(f"{index:>5} {chain['length']:>6} {chain['own']:>5} {int(chain['inverted']):>8}  "
              f"{','.join(chain['clocks']):10} {' '.join(chain['path']) or '-'}")
        if chain["clocks"] != expected_clocks[index]:
            print(f"FAIL: chain {index} is clocked by {chain['clocks']}, not {expected_clocks[index]}")
            faults += 1
        if args.level == "bvct_top" and index < len(chains) - 1:
            wanted = [f"u_trk{k}[{index}]" for k in range(4)]
            if chain["path"] != wanted:
                print(f"FAIL: chain {index} runs through {chain['path']}, not {wanted}")
                faults += 1
    if faults:
        raise ChainError(f"{faults} chains are clocked or routed wrongly")

    # Write the chain table for the testbench
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
        handle.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains)};\n")

    # Write the simulator's file list
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = ["+define+FUNCTIONAL", f"+incdir+{args.out}",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             args.partition]
    if args.level == "bvct_top":
        files[:0] = ["+define+SCAN_TOP"]
        files += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v", args.netlist]
    files.append(args.testbench)
    for path in files:
        if not path.startswith("+") and not os.path.exists(path):
            raise ChainError(f"{path} is missing")
    with open(os.path.join(args.out, "sim.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"wrote {args.out}/scan_chains.svh and {args.out}/sim.f")


def judge(args):
    log = os.path.join(args.out, "sim.log")
    if not os.path.exists(log):
        raise ChainError(f"{log} is missing")
    with open(log) as handle:
        text = handle.read()
    results = re.findall(r"^chain\s+(\d+)\s+length\s+(\d+)\s+(PASS|FAIL).*$", text, re.M)
    with open(os.path.join(args.out, "scan_chains.svh")) as handle:
        expected = int(re.search(r"CHAINS = (\d+)", handle.read()).group(1))
    if len(results) != expected:
        raise ChainError(f"the simulation reported {len(results)} of {expected} chains")
    failed = [index for index, _, verdict in results if verdict != "PASS"]
    if failed or "SCAN SHIFT PASS" not in text:
        raise ChainError(f"chains {' '.join(failed) or 'none'} failed, or the run did not finish")
    print(f"{args.level}: {expected} chains shift through, lengths "
          f"{' '.join(length for _, length, _ in results)}")


def main():
    parser = argparse.ArgumentParser(description="scan chain tracing and shift simulation set-up")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", choices=["bvct_trk", "bvct_top"], required=True)
    parser.add_argument("--partition", default="build/own/bvct_trk/6_final.v")
    parser.add_argument("--netlist", default="build/own/bvct_top/6_final.v")
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--spare-map", help="spare map of a metal-only change to the level's netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {args.level}: {error}")
        return 1
    if args.step == "judge":
        print(f"SCAN SHIFT PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
