#!/usr/bin/env python3
"""Clock probe points of a routed netlist"""

import argparse
import glob
import os
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
MODEL_PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class ProbeError(Exception):
    pass


def say(text):
    print(f"probes: {text}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return " ".join(text.split())


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_outputs(model_dirs):
    """Output pins of every cell, from the cell models' port declarations."""
    outputs = {}
    for folder in model_dirs:
        for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
            text = open(path).read()
            starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
            for number, (start, module) in enumerate(starts):
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                pins = set()
                for direction, names in MODEL_PORTS.findall(text[start:end]):
                    if direction == "output":
                        pins.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", names).split(","))
                outputs[module] = pins
    # The kit ships RVT models alone, and the other flavours share their pins
    for module in list(outputs):
        if module.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs.setdefault(module[:-1] + flavour, outputs[module])
    return outputs


class Netlist:
    def __init__(self, path, module, outputs):
        text = open(path).read()
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ProbeError(f"no module {module} in {path}")
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        unknown = set()
        body = match.group(1).partition(";")[2]
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                for name in port.group(4).split(","):
                    self.ports[net_name(name)] = port.group(1)
                continue
            instance = STATEMENT.match(statement)
            if not instance or instance.group(1) in KEYWORDS:
                continue
            cell, raw = instance.group(1), instance.group(2)
            name = plain(raw)
            self.cells[name] = (cell, raw)
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                net = net_name(net)
                if not net or "'" in net:
                    continue
                pins[pin] = net
                if cell not in outputs:
                    unknown.add(cell)
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
        self.unknown = unknown
        say(f"read {len(self.cells)} cells and {len(self.ports)} ports of {module} from {path}"
            + (f"; pins of {', '.join(sorted(unknown))} taken as inputs" if unknown else ""))

    def cell(self, name):
        return self.cells[name][0]

    def inputs(self, name, outputs):
        cell = self.cell(name)
        return [pin for pin in self.pins[name] if pin not in outputs.get(cell, ())]

    def output(self, name, outputs):
        found = [pin for pin in self.pins[name] if pin in outputs.get(self.cell(name), ())]
        if len(found) != 1:
            raise ProbeError(f"{name} ({self.cell(name)}) has {len(found)} connected outputs")
        return found[0]


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)", base(cell)) is not None


def is_gate(cell):
    return base(cell).startswith("ICG")


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", base(cell)) is not None


def inverts(cell):
    name = base(cell)
    if re.match(r"(XOR|XNOR|MAJ)", name):
        raise ProbeError(f"{cell} has no single polarity on a clock path")
    return re.match(r"(INV|NAND|NOR|AOI|OAI)", name) is not None


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs

    def sources(self, net, seen=None):
        """Ports and register outputs that reach a net through logic alone."""
        found = set()
        stack = [net]
        seen = set() if seen is None else seen
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name is None:
                found.add(("port", pin))
                continue
            cell = self.netlist.cell(name)
            if is_register(cell):
                found.add((name, pin))
                continue
            pins = ["CLK"] if is_gate(cell) else self.netlist.inputs(name, self.outputs)
            stack.extend(self.netlist.pins[name][pin] for pin in pins if pin in self.netlist.pins[name])
        return found

    def back(self, name, pin, target):
        """Stages from the target source to an input pin, each as (instance, input pin, output pin)."""
        stages = []
        net = self.netlist.pins[name][pin]
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise ProbeError(f"net {net} has no driver")
            source, out = driver
            if source is None or (source, out) == target:
                if (source is None and ("port", out) != target):
                    raise ProbeError(f"the trace ended at port {out}, not at {target}")
                return stages[::-1], driver
            cell = self.netlist.cell(source)
            if is_register(cell):
                raise ProbeError(f"the trace from {name}/{pin} met register {source}")
            pins = ["CLK"] if is_gate(cell) else self.netlist.inputs(source, self.outputs)
            reaching = [candidate for candidate in pins
                        if target in self.sources(self.netlist.pins[source].get(candidate, ""))]
            if len(reaching) != 1:
                raise ProbeError(f"{source} ({cell}) has {len(reaching)} inputs that reach {target}")
            stages.append((source, reaching[0], out))
            net = self.netlist.pins[source][reaching[0]]

    def forward(self, net, stop, depth=0, inverted=False):
        """Clock pins reached from a net through buffers and clock gates, with the gate and the depth of each."""
        leaves = []
        buffers = []
        others = []
        queue = [(net, depth, None, inverted)]
        while queue:
            current, depth, gate, inverted = queue.pop(0)
            for name, pin in self.netlist.loads.get(current, []):
                if name in stop:
                    continue
                cell = self.netlist.cell(name)
                if is_register(cell) and pin == "CLK":
                    leaves.append((name, pin, depth, gate, inverted))
                elif is_gate(cell) and pin == "CLK":
                    leaves.append((name, pin, depth, gate, inverted))
                    out = self.netlist.output(name, self.outputs)
                    queue.append((self.netlist.pins[name][out], depth + 1, f"{name}/{pin}", inverted))
                elif is_buffer(cell):
                    out = self.netlist.output(name, self.outputs)
                    buffers.append((name, pin, out, depth + 1, gate, inverted))
                    queue.append((self.netlist.pins[name][out], depth + 1, gate, inverted != inverts(cell)))
                else:
                    others.append((name, pin, cell))
        return leaves, buffers, others


class Probes:
    def __init__(self, netlist):
        self.netlist = netlist
        self.rows = []
        self.index = {}
        self.stages = []

    def add(self, name, pin, role, channel, domain, inverted, depth, glitch, band, gate="-"):
        key = f"{name}/{pin}"
        if key in self.index:
            return self.index[key]
        cell = self.netlist.cell(name) if name in self.netlist.cells else "port"
        self.index[key] = len(self.rows)
        self.rows.append([len(self.rows), key, cell, role, channel, domain, int(inverted), depth, int(glitch),
                          int(band), gate or "-"])
        return self.index[key]

    def reference(self, name, pin):
        if name not in self.netlist.cells:
            return f"dut.{name}.{pin}"
        raw = self.netlist.cells[name][1]
        if raw.startswith("\\"):
            return f"dut.{raw.rstrip()} .{pin}"
        return f"dut.{raw}.{pin}"

    def write(self, path, include, source, command):
        with open(path, "w") as handle:
            handle.write(f"# Generated by tests/rate_switch/clock_probes.py {command} from {source}\n")
            handle.write("# probe index pin cell role channel domain invert depth glitch band gate\n")
            handle.write("# stage channel path order instance cell input_probe output_probe\n")
            for row in self.rows:
                handle.write("probe " + " ".join(str(value) for value in row) + "\n")
            for row in self.stages:
                handle.write("stage " + " ".join(str(value) for value in row) + "\n")
        with open(include, "w") as handle:
            handle.write(f"// Generated by tests/rate_switch/clock_probes.py {command} from {source}\n")
            handle.write(f"localparam int PROBE_COUNT = {len(self.rows)};\n\n")
            for row in self.rows:
                name, _, pin = row[1].rpartition("/")
                signal = self.reference(name, pin) if name else f"dut.{pin}"
                handle.write(f"always @({signal}) probe_edge({row[0]}, {signal});\n")


JUDGED = {"divider", "core_gate", "half_gate", "root_gate", "partition_pin", "fec_register", "fec_clock_gate"}
BANDED = JUDGED - {"half_gate"}


def polarity(netlist, stages):
    """Polarity after each stage of a path."""
    inverted = False
    result = []
    for name, _, _ in stages:
        inverted = inverted != inverts(netlist.cell(name))
        result.append(inverted)
    return result


def top(args, outputs):
    netlist = Netlist(args.netlist, args.module, outputs)
    tracer = Tracer(netlist, outputs)
    probes = Probes(netlist)
    clock = ("port", args.clock)
    partitions = sorted((name for name, (cell, _) in netlist.cells.items() if cell == args.partition),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not partitions:
        raise ProbeError(f"no instance of {args.partition} in {args.netlist}")

    # Trace each channel back from its partition pin to the clock port
    paths = []
    for channel, partition in enumerate(partitions):
        stages, _ = tracer.back(partition, args.partition_pin, clock)
        paths.append(stages)
        say(f"channel {channel}: {len(stages)} stages from {args.clock} to {partition}/{args.partition_pin}")

    # Find each join as the first stage with a second input fed by a register, which is the divider
    channels = []
    for channel, stages in enumerate(paths):
        join = None
        for position, (name, pin, _) in enumerate(stages):
            for other in netlist.inputs(name, outputs):
                if other == pin or is_gate(netlist.cell(name)):
                    continue
                registers = [source for source in tracer.sources(netlist.pins[name][other]) if source[0] != "port"]
                if registers:
                    join = (position, name, other, registers)
                    break
            if join:
                break
        if join is None:
            raise ProbeError(f"channel {channel}: no stage joins a register-driven leg to the clock path")
        position, name, other, registers = join
        if len(registers) != 1:
            raise ProbeError(f"channel {channel}: the join {name} has {len(registers)} registers behind {other}")
        divider = registers[0]
        half, _ = tracer.back(name, other, divider)
        gates_before = [stage for stage in stages[:position] if is_gate(netlist.cell(stage[0]))]
        gates_after = [stage for stage in stages[position + 1:] if is_gate(netlist.cell(stage[0]))]
        half_gates = [stage for stage in half if is_gate(netlist.cell(stage[0]))]
        if len(gates_before) != 1 or len(gates_after) != 1 or len(half_gates) != 1:
            raise ProbeError(f"channel {channel}: {len(gates_before)} gates before the join {name}, "
                             f"{len(gates_after)} after it and {len(half_gates)} on the half leg, one each expected")
        channels.append({"join": position, "divider": divider, "half": half, "core_gate": gates_before[0],
                         "root_gate": gates_after[0], "half_gate": half_gates[0]})
    dividers = {entry["divider"] for entry in channels}
    if len(dividers) != 1:
        raise ProbeError(f"the half legs start at {len(dividers)} registers, one expected")
    divider_name, divider_out = dividers.pop()
    root, _ = tracer.back(divider_name, "CLK", clock)
    say(f"divider {divider_name}, {len(root)} stages from {args.clock} to its clock pin")

    # Probe the mode A paths stage by stage, the trunk once
    roles = {(divider_name, "CLK"): "divider"}
    for entry in channels:
        roles[entry["core_gate"][:2]] = "core_gate"
        roles[entry["root_gate"][:2]] = "root_gate"
        roles[entry["half_gate"][:2]] = "half_gate"
    for channel, stages in enumerate(paths):
        entry = channels[channel]
        signs = polarity(netlist, stages)
        depth = 0
        for order, (name, pin, out) in enumerate(stages):
            shared = all(name in [stage[0] for stage in other] for other in paths)
            owner = "-" if shared else channel
            domain = "core" if order <= entry["join"] else "switched"
            role = roles.get((name, pin), "stage_in")
            inverted = signs[order - 1] if order else False
            first = probes.add(name, pin, role, owner, domain, inverted, depth, role in JUDGED, role in BANDED)
            depth += 1
            out_domain = "core" if order < entry["join"] else "switched"
            second = probes.add(name, out, "stage_out", owner, out_domain, signs[order], depth, False, False)
            probes.stages.append([channel, "A", order, name, netlist.cell(name), first, second])
        partition = partitions[channel]
        pin_probe = probes.add(partition, args.partition_pin, "partition_pin", channel, "switched", signs[-1], depth,
                               True, True)
        probes.stages.append([channel, "A", len(stages), partition, args.partition, pin_probe, pin_probe])

    # Probe the half legs from the divider's clock pin to the join
    for channel, entry in enumerate(channels):
        stages = [(divider_name, "CLK", divider_out)] + entry["half"]
        depth = len(root)
        for order, (name, pin, out) in enumerate(stages):
            role = roles.get((name, pin), "stage_in")
            domain = "core" if order == 0 else "half"
            owner = "-" if order == 0 else channel
            first = probes.add(name, pin, role, owner, domain, False, depth, role in JUDGED, role in BANDED)
            depth += 1
            second = probes.add(name, out, "stage_out", owner, "half", False, depth, False, False)
            probes.stages.append([channel, "half", order, name, netlist.cell(name), first, second])
        join_name, _, _ = paths[channel][entry["join"]]
        join_pin = [pin for pin in netlist.inputs(join_name, outputs)
                    if pin != paths[channel][entry["join"]][1]
                    and (divider_name, divider_out) in tracer.sources(netlist.pins[join_name][pin])][0]
        last = probes.add(join_name, join_pin, "stage_in", channel, "half", False, depth, False, False)
        probes.stages.append([channel, "half", len(stages), join_name, netlist.cell(join_name), last, last])

    # Probe every clock pin on each channel clock behind its join
    skipped = []
    for channel, entry in enumerate(channels):
        join_name, _, join_out = paths[channel][entry["join"]]
        leaves, buffers, others = tracer.forward(netlist.pins[join_name][join_out], set(partitions), entry["join"] + 1,
                                                 polarity(netlist, paths[channel])[entry["join"]])
        registers = 0
        for name, pin, depth, gate, inverted in leaves:
            role = "fec_clock_gate" if is_gate(netlist.cell(name)) else "fec_register"
            probes.add(name, pin, role, channel, "switched", inverted, depth, True, True, gate)
            registers += role == "fec_register"
        for name, pin, out, depth, gate, inverted in buffers:
            probes.add(name, out, "tree_buffer", channel, "switched", inverted != inverts(netlist.cell(name)),
                       depth, False, False, gate)
        skipped.extend((channel, name, pin, cell) for name, pin, cell in others)
        say(f"channel {channel}: {registers} registers and {len(leaves) - registers} clock gates on clk_fec behind "
            f"{join_name}, {len(buffers)} buffers, {len(others)} other loads")

    # Probe the clk_core tree's leaves from the end of the trunk that every channel and the divider share
    trunk = []
    for position, stage in enumerate(root):
        if all(position < len(stages) and stages[position] == stage for stages in paths):
            trunk.append(stage)
        else:
            break
    branches = {name for stages in paths + [root] for name, _, _ in stages} - {name for name, _, _ in trunk}
    root_net = netlist.pins[trunk[-1][0]][trunk[-1][2]] if trunk else args.clock
    leaves, buffers, others = tracer.forward(root_net, branches | {divider_name}, len(trunk),
                                             polarity(netlist, trunk)[-1] if trunk else False)
    registers = 0
    for name, pin, depth, gate, inverted in leaves:
        role = "core_clock_gate" if is_gate(netlist.cell(name)) else "core_register"
        probes.add(name, pin, role, "-", "core", inverted, depth, False, False, gate)
        registers += role == "core_register"
    skipped.extend(("-", name, pin, cell) for name, pin, cell in others)
    say(f"{args.clock}: {registers} registers and {len(leaves) - registers} clock gates behind a trunk of "
        f"{len(trunk)} stages, {len(others)} other loads")
    kinds = {}
    for channel, name, pin, cell in skipped:
        kinds.setdefault((channel, cell, pin), 0)
        kinds[(channel, cell, pin)] += 1
    for (channel, cell, pin), count in sorted(kinds.items(), key=str):
        say(f"not probed: {count} pins {pin} of {cell} on the clock of channel {channel}")
    return probes


def partition(args, outputs):
    netlist = Netlist(args.netlist, args.module, outputs)
    tracer = Tracer(netlist, outputs)
    probes = Probes(netlist)
    if netlist.ports.get(args.clock) != "input":
        raise ProbeError(f"{args.module} has no input port {args.clock}")
    probes.rows.append([0, args.clock, "port", "pin", "-", "core", 0, 0, 0, 0, "-"])
    probes.index[args.clock] = 0
    leaves, buffers, others = tracer.forward(args.clock, set())
    for name, pin, out, depth, gate, inverted in buffers:
        probes.add(name, pin, "buffer_in", "-", "core", inverted, depth - 1, False, False, gate)
        probes.add(name, out, "buffer_out", "-", "core", inverted != inverts(netlist.cell(name)), depth, False,
                   False, gate)
    for name, pin, depth, gate, inverted in leaves:
        role = "clock_gate" if is_gate(netlist.cell(name)) else "register"
        probes.add(name, pin, role, "-", "core", inverted, depth, False, False, gate)
    for name, pin, cell in others:
        say(f"not probed: {name}/{pin} ({cell}) on {args.clock}")
    registers = sum(row[3] == "register" for row in probes.rows)
    say(f"{args.clock}: {len(buffers)} buffers, {registers} registers, {len(leaves) - registers} clock gates")
    return probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["top", "partition"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--models", action="append", required=True, help="folder of cell models")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--partition", default="fec_channel")
    parser.add_argument("--partition-pin", default="clk_fec")
    parser.add_argument("--out", required=True, help="probe list")
    parser.add_argument("--include", required=True, help="bench include with one monitor a probe")
    args = parser.parse_args()
    try:
        outputs = read_outputs(args.models)
        if not outputs:
            raise ProbeError(f"no cell models in {', '.join(args.models)}")
        probes = top(args, outputs) if args.level == "top" else partition(args, outputs)
    except (ProbeError, OSError) as error:
        say(f"FAIL, {error}")
        return 2
    if len(probes.rows) < 2:
        say(f"FAIL, no clock pin found on {args.clock}")
        return 2
    command = f"{args.level} --clock {args.clock}"
    probes.write(args.out, args.include, args.netlist, command)
    say(f"{len(probes.rows)} probes in {args.out}, monitors in {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
