#!/usr/bin/env python3
"""Copy of a router netlist for the equivalence check."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[], help="port that becomes an inner wire")
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of physical-only cells")
    parser.add_argument("--fault", metavar="CELL", help="swap pins A1 and B of the first such gate")
    return parser.parse_args()


def split_statements(lines):
    statements = []
    current = []
    for line in lines:
        if not current and not line.strip():
            statements.append([line])
            continue
        current.append(line)
        if line.rstrip().endswith(";") or line.startswith("endmodule"):
            statements.append(current)
            current = []
    if current:
        statements.append(current)
    return statements


def remove_from_header(header, ports):
    text = "".join(header)
    match = re.match(r"(module\s+\S+\s*\()(.*)(\);\s*)$", text, re.S)
    if not match:
        sys.exit("copy_netlist: cannot read the module header")
    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"copy_netlist: no port {' '.join(sorted(missing))}")
    return [match.group(1) + ",\n    ".join(kept) + match.group(3)]


def swap_pins(statement):
    text = "".join(statement)
    nets = dict(PIN.findall(text))
    if len({nets.get("A1"), nets.get("A2"), nets.get("B")} - {None}) < 3:
        return None
    text = text.replace(f".A1({nets['A1']})", f".A1({nets['B']})", 1)
    text = text.replace(f".B({nets['B']})", f".B({nets['A1']})", 1)
    return [text]


def main():
    args = parse_arguments()
    with open(args.source) as handle:
        lines = handle.readlines()
    statements = split_statements(lines)
    if sum(1 for statement in statements if statement[0].startswith("module ")) != 1:
        sys.exit("copy_netlist: expected exactly one module")

    # Walk the statements once, changing what the check needs
    output = []
    dropped = 0
    ports_done = set()
    faulted = None
    for statement in statements:
        first = statement[0]

        # Take the removed ports out of the header
        if first.startswith("module "):
            output.extend(remove_from_header(statement, args.remove_port))
            continue

        # Declare a removed port as a wire, so that its assigns stay legal
        declaration = re.match(r"^ (input|output|inout)\s+(\[[^]]*\]\s*)?(\S+);", first)
        if declaration and declaration.group(3) in args.remove_port:
            output.append(f" wire {declaration.group(2) or ''}{declaration.group(3)};\n")
            ports_done.add(declaration.group(3))
            continue

        # Leave out physical-only cells, which have no pins to connect
        instance = INSTANCE.match(first)
        if instance and any(fnmatch.fnmatchcase(instance.group(1), pattern) for pattern in args.drop_cells):
            if "".join(statement).strip().endswith("();"):
                dropped += 1
                continue
            sys.exit(f"copy_netlist: {instance.group(1)} {instance.group(2).strip()} has connections")

        # Put in the fault on request
        if instance and args.fault and faulted is None and instance.group(1) == args.fault:
            swapped = swap_pins(statement)
            if swapped:
                faulted = instance.group(2).strip()
                output.extend(swapped)
                continue

        output.extend(statement)

    # Refuse a copy that did not get every change asked for
    if ports_done != set(args.remove_port):
        sys.exit(f"copy_netlist: no declaration of {' '.join(sorted(set(args.remove_port) - ports_done))}")
    if args.fault and faulted is None:
        sys.exit(f"copy_netlist: no {args.fault} with three distinct inputs")

    with open(args.target, "w") as handle:
        handle.writelines(output)
    print(f"copy_netlist: removed ports {' '.join(args.remove_port) or 'none'}, dropped {dropped} physical-only cells")
    if faulted:
        print(f"copy_netlist: swapped pins A1 and B of {args.fault} {faulted}")


if __name__ == "__main__":
    main()
