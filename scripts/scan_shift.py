#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", re.S)


class ScanError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


def split_bits(text):
    """Return the nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Module:
    """One module of a structural netlist: ports, instances and aliases."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_netlist(path):
    """Parse the modules of a netlist written by the router."""
    if not os.path.isfile(path):
        raise ScanError(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(header.split("(")[0].strip())
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            match = DECLARATION.match(statement)
            if match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                for name in match.group(5).split(","):
                    module.ports[net_name(name)] = (match.group(1), width, match.group(3), match.group(4))
                continue
            match = ASSIGN.match(statement)
            if match:
                module.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ScanError(f"unparsed statement in {module.name}: {statement[:120]}")
            pins = {pin: split_bits(net) for pin, net in PIN.findall(match.group(3))}
            module.instances[net_name(match.group(2))] = (match.group(1), pins)
        modules[module.name] = module
    return modules


def index_drivers(module):
    """Map each net to the instance output that drives it."""
    for name, (cell, pins) in module.instances.items():
        for pin in ("QN", "Q", "Y"):
            if pin in pins and len(pins[pin]) == 1:
                module.drivers[module.resolve(pins[pin][0])] = (name, pin)
        if "scan_out" in pins:
            bits = pins["scan_out"]
            for index, net in enumerate(reversed(bits)):
                module.drivers[module.resolve(net)] = (name, f"scan_out[{index}]")


def trace_chain(module, index, partitions):
    """Follow scan_out[index] back to scan_in[index]; return flops, inversions, latches and the flops' names."""
    start = module.resolve(f"scan_in[{index}]")
    net = module.resolve(f"scan_out[{index}]")
    flops = 0
    inversions = 0
    latches = 0
    members = []
    seen = set()
    while net != start:
        if net in seen:
            raise ScanError(f"chain {index} of {module.name} loops at net {net}")
        seen.add(net)
        if net not in module.drivers:
            raise ScanError(f"chain {index} of {module.name} breaks at net {net}, which no cell drives")
        name, pin = module.drivers[net]
        cell, pins = module.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            members.append(name)
            net = pins["SI"][0]
        elif SCAN_FLOP.match(cell) and pin == "Q":
            flops += 1
            members.append(name)
            net = pins["SI"][0]
        elif LATCH.match(cell) and pin == "Q":
            latches += 1
            net = pins["D"][0]
        elif BUFFER.match(cell) and pin == "Y":
            net = pins["A"][0]
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        elif cell in partitions and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            length, inverted, inner_latches, _ = partitions[cell][inner]
            flops += length
            inversions += inverted
            latches += inner_latches
            members.append(f"{name}/chain{inner}")
            bits = pins["scan_in"]
            net = bits[len(bits) - 1 - inner]
        else:
            raise ScanError(f"chain {index} of {module.name} meets {cell} {name} pin {pin}, which is no scan cell")
        net = module.resolve(net_name(net))
    members.reverse()
    return flops, inversions % 2, latches, members


def write_fault(source, target, instance):
    """Copy the netlist with the scan enable of one flop tied low."""
    text = open(source).read()
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\([^;]*?\.SE\()([^()]*?)(\))", re.S)
    faulty, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise ScanError(f"could not tie the scan enable of {instance} low")
    open(target, "w").write(faulty)


def bit_vector(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{len(bits)}'h{value:x}"


def write_bench(path, module, chains, clocks, settings, window, warmup, seed, period):
    """Write a testbench that shifts a pattern through every chain and compares each scan output."""
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    cycles = warmup + longest + window
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    drives = []
    for port, (direction, width, high, low) in sorted(module.ports.items()):
        range_text = f"[{high}:{low}] " if high is not None else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text}{port};")
        if direction == "input" and port not in clocks and port != "scan_in":
            value = settings.get(port, 0)
            drives.append(f"    {port} = {width}'d{value};")
    lines.append("")
    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    lines.append("  integer checked;")
    for chain in chains:
        bits = [0, 0, 1, 1, 0, 1] + [generator.randint(0, 1) for _ in range(cycles - 6)]
        chain["pattern"] = bits
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN_{chain['index']} = {bit_vector(bits)};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    connections = [f"    .{port}({port})" for port in sorted(module.ports)]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    checked = 0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.extend(drives)
    lines.append("    scan_in = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")

    # Drive each chain's next bit while the clock is low
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = PATTERN_{chain['index']}[cycle];")
    lines.append(f"      #{period / 4:g};")

    # Compare each output with the bit that went in one chain length earlier
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        lines.append(f"      if (cycle >= {warmup + length}) begin")
        lines.append("        checked = checked + 1;")
        lines.append(f"        if (scan_out[{index}] !== (PATTERN_{index}[cycle - {length}] ^ 1'b{chain['inverted']})) begin")
        lines.append("          errors = errors + 1;")
        lines.append("          if (errors <= 10) begin")
        lines.append(f"            $display(\"ERROR chain {index} cycle %0d: scan_out[{index}] is %b, expected %b\", cycle, scan_out[{index}], PATTERN_{index}[cycle - {length}] ^ 1'b{chain['inverted']});")
        lines.append("          end")
        lines.append("        end")
        lines.append("      end")
    lines.append("      if (cycle % 500 == 0) begin")
    lines.append(f"        $display(\"shift cycle %0d of {cycles}, %0d errors\", cycle, errors);")
    lines.append("      end")
    lines.append(f"      #{period / 4:g};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{period / 2:g};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append(f"    if (errors == 0 && checked == {sum(cycles - warmup - chain['length'] for chain in chains)}) begin")
    lines.append("      $display(\"SHIFT PASS, %0d bits compared\", checked);")
    lines.append("    end else begin")
    lines.append("      $error(\"SHIFT FAIL, %0d of %0d bits wrong\", errors, checked);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port bits to check, such as 0-3 or 16-19")
    parser.add_argument("--clock", action="append", default=[], help="input that carries the shift clock")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during the shift; other inputs are 0")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="extra model file, such as an SRAM")
    parser.add_argument("--partition", action="append", default=[], help="placed netlist of a partition that the top instantiates")
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILES --top TB --seed N")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=int, default=200, help="bits compared on each chain")
    parser.add_argument("--warmup", default="0", help="shift cycles before the comparison starts, or 'longest' for the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", action="store_true", help="tie the scan enable of the middle flop of the first chain that holds the level's own flops low")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    low, _, high = args.chains.partition("-")
    indices = list(range(int(low), int(high or low) + 1))
    settings = {}
    for item in args.set:
        port, _, value = item.partition("=")
        settings[port] = int(value)

    # Read the partitions' netlists and trace their chains
    partitions = {}
    partition_files = []
    for path in args.partition:
        say(f"reading partition netlist {path}")
        for name, module in read_netlist(path).items():
            index_drivers(module)
            chain_count = module.ports.get("scan_out", (None, 0))[1]
            partitions[name] = [trace_chain(module, index, {}) for index in range(chain_count)]
            for index, (length, inverted, latches, _) in enumerate(partitions[name]):
                say(f"  {name} chain {index}: {length} flops, {latches} lock-up latches, {'inverting' if inverted else 'not inverting'}")
        partition_files.append(path)

    # Read the netlist and trace each chain to its scan input
    say(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise ScanError(f"no module {args.top} in {args.netlist}")
    module = modules[args.top]
    index_drivers(module)
    for port in ["scan_in", "scan_out", *args.clock, *settings]:
        if port not in module.ports:
            raise ScanError(f"{args.top} has no port {port}")
    chains = []
    on_chain = set()
    for index in indices:
        length, inverted, latches, members = trace_chain(module, index, partitions)
        if length == 0:
            raise ScanError(f"chain {index} holds no flop")
        say(f"chain {index}: {length} flops, {latches} lock-up latches, {'inverting' if inverted else 'not inverting'}")
        on_chain.update(members)
        own = [member for member in members if "/" not in member]
        chains.append({"index": index, "length": length, "inverted": inverted, "own": own})

    # Require every scan flop of the level on a chain checked
    scan_flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    missing = scan_flops - on_chain
    if missing:
        raise ScanError(f"{len(missing)} scan flops lie on no chain checked, such as {sorted(missing)[0]}")
    say(f"all {len(scan_flops)} scan flops of {args.top} lie on the chains checked")

    # Put the fault into a copy of the netlist
    netlist = os.path.abspath(args.netlist)
    if args.fault:
        target = next((chain for chain in chains if chain["own"]), None)
        if target is None:
            raise ScanError("no chain checked holds a flop of the level itself")
        victim = target["own"][len(target["own"]) // 2]
        netlist = os.path.abspath(os.path.join(args.out, "fault.v"))
        say(f"tying the scan enable of {victim} on chain {target['index']} low in {netlist}")
        write_fault(args.netlist, netlist, victim)

    # Write the bench and the file list
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    warmup = max(chain["length"] for chain in chains) if args.warmup == "longest" else int(args.warmup)
    cycles = write_bench(bench, module, chains, args.clock, settings, args.window, warmup, args.seed, 10.0)
    say(f"wrote {bench}: {cycles} shift cycles, the first {warmup} unchecked, {args.window} or more bits compared on each chain")
    cell_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v") and name != "dff.v")
    if not cell_files:
        raise ScanError(f"no cell models in {args.cells}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_files + [os.path.abspath(path) for path in args.model + partition_files] + [netlist, os.path.abspath(bench)]:
            handle.write(path + "\n")

    # Run the simulator under a time limit and pass its progress through
    command = ["timeout", str(args.timeout)] + shlex.split(args.sim) + ["-f", file_list, "--top", "scan_shift_tb", "--seed", str(args.seed)]
    say("running " + " ".join(command))
    started = time.time()
    log_path = os.path.join(args.out, "sim.log")
    passed = False
    errors = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "SHIFT PASS" in line:
                passed = True
            if line.startswith("ERROR chain") or "SHIFT FAIL" in line:
                errors += 1
            print("  " + line.rstrip(), flush=True)
        process.wait()
    elapsed = time.time() - started
    say(f"simulation ended with exit {process.returncode} after {elapsed:.0f} s, log in {log_path}")
    if process.returncode == 124:
        say(f"FAIL: the simulation ran past {args.timeout} s")
        return 2
    if errors:
        say("FAIL: a chain did not return its pattern")
        return 1
    if process.returncode != 0 or not passed:
        say("FAIL: the simulation did not finish")
        return 2
    for chain in chains:
        say(f"chain {chain['index']} returned its pattern after exactly {chain['length']} shifts")
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
