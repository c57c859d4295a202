#!/usr/bin/env python3
"""Share of cells by threshold flavour in a netlist or DEF"""

import argparse
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class CountError(Exception):
    pass


def say(text):
    print(f"vt: {text}", flush=True)


def read_masters(path):
    """Return the count of each master in a structural netlist or in a DEF's components."""
    if not os.path.isfile(path):
        raise CountError(f"no file {path}")
    masters = Counter()
    if path.endswith(".def"):
        inside = False
        declared = None
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
        if declared is None or sum(masters.values()) != declared:
            raise CountError(f"{path}: read {sum(masters.values())} components where the DEF declares {declared}")
    else:
        text = open(path).read()
        for module in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
            body = module.split(";", 1)[1]
            for match in NETLIST_INSTANCE.finditer(body):
                if match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                    masters[match.group(1)] += 1
    if not masters:
        raise CountError(f"no cells in {path}")
    return masters


def tally(masters, macros):
    """Count logic cells by flavour; physical cells and named macros are left out."""
    flavours = Counter()
    physical = 0
    macro_count = Counter()
    for master, count in masters.items():
        if master in macros:
            macro_count[master] += count
            continue
        match = CELL.match(master)
        if not match:
            raise CountError(f"cell {master} is neither a kit cell nor a named macro")
        if PHYSICAL.match(master):
            physical += count
            continue
        flavours[FLAVOURS[match.group(1)]] += count
    return flavours, physical, macro_count


def show(name, flavours):
    total = sum(flavours.values())
    shares = ", ".join(f"{flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)" for flavour in ("RVT", "LVT", "SLVT"))
    say(f"{name}: {total} logic cells, {shares}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=FILE", help="netlist or DEF of a partition, counted once for each instance")
    parser.add_argument("--macro", action="append", default=[], help="macro master that holds no standard cells, such as an SRAM")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--fault", metavar="COPY", help="count a copy of the design in which every second logic cell is made SLVT")
    args = parser.parse_args()

    partitions = dict(item.split("=", 1) for item in args.partition)
    macros = set(args.macro) | set(partitions)
    path = args.design

    # Write the copy with the flavours changed
    if args.fault:
        say(f"writing {args.fault} with every second logic cell made SLVT")
        seen = [0]

        def swap(match):
            if PHYSICAL.match(match.group(1)):
                return match.group(0)
            seen[0] += 1
            return f"{match.group(1)}_ASAP7_75t_SL" if seen[0] % 2 else match.group(0)

        text = open(path).read()
        open(args.fault, "w").write(re.sub(r"\b(\w+)_ASAP7_75t_(?:R|L|SL)\b", swap, text))
        path = args.fault

    # Count the level, then each partition once for every instance
    say(f"reading {path}")
    masters = read_masters(path)
    flavours, physical, macro_count = tally(masters, macros)
    show(os.path.basename(path), flavours)
    say(f"left out {physical} taps, fillers and decaps, and macros {dict(macro_count) or 'none'}")
    total = Counter(flavours)
    for module, partition_path in partitions.items():
        copies = macro_count.get(module, 0)
        if copies == 0:
            raise CountError(f"{path} has no instance of {module}")
        say(f"reading {partition_path} for {copies} instances of {module}")
        inner, _, inner_macros = tally(read_masters(partition_path), set(args.macro))
        if inner_macros:
            raise CountError(f"{partition_path} holds macros {dict(inner_macros)}")
        show(module, inner)
        for flavour, count in inner.items():
            total[flavour] += count * copies

    # Judge the whole design
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    if partitions:
        show("whole design", total)
    if share > args.limit:
        say(f"FAIL: SLVT is {share:.1f}% of {cells} cells, above {args.limit:g}%")
        return 1
    say(f"PASS: SLVT is {share:.1f}% of {cells} cells, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CountError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
