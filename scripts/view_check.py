#!/usr/bin/env python3
"""Timing views against their routed database"""

import argparse
import re
import sys


def write_wrapper(netlist, module, out):
    """Write a module that holds one instance of the view, with the netlist's ports."""
    declarations = []
    with open(netlist) as file:
        inside = False
        for line in file:
            if line.startswith(f"module {module} "):
                inside = True
                continue
            if inside and re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\\\w])", line) and not re.match(r"\s*(input|output|inout)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if inside and match:
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
    if not declarations:
        sys.exit(f"view check: no ports of {module} in {netlist}")
    names = [name for _, _, name in declarations]
    with open(out, "w") as file:
        file.write(f"module {module}_view ({', '.join(names)});\n")
        for direction, width, name in declarations:
            file.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        file.write(f"  {module} u_view (\n    {connections});\nendmodule\n")
    print(f"view check: wrapper with {len(names)} ports in {out}")


def read_results(path):
    """Group slacks and rising-edge clock latencies of one results file."""
    groups = {}
    latencies = {}
    derived = {}
    clock = None
    rising = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["group"]:
                if len(fields) != 7 or fields[3] != "setup" or fields[5] != "hold":
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                groups[fields[1]] = {"setup": fields[4], "hold": fields[6]}
            elif fields[:1] == ["derived"]:
                if len(fields) != 3:
                    raise ValueError(f"{path}: generated clock without one port clock: {line.strip()}")
                derived[fields[1]] = fields[2]
            elif fields[:1] == ["Clock"]:
                clock = fields[1]
            elif line.startswith("rise -> rise"):
                rising = True
            elif line.startswith("fall -> fall"):
                rising = False
            elif rising and clock and len(fields) == 3 and fields[2] == "latency":
                latencies[clock] = {"min": fields[0], "max": fields[1]}
    if not groups:
        raise ValueError(f"{path}: no port groups")

    # Take each port clock's spread over its own registers and those of the clocks generated from it
    spreads = {}
    for name, latency in latencies.items():
        port = derived.get(name, name)
        if port in spreads:
            spreads[port] = {"min": min(spreads[port]["min"], latency["min"], key=float),
                             "max": max(spreads[port]["max"], latency["max"], key=float)}
        else:
            spreads[port] = dict(latency)
    return groups, spreads


def difference(database, view):
    """Difference of two figures in ps, 0 where both are 'none', None where only one is."""
    if database == "none" and view == "none":
        return 0.0
    if "none" in (database, view):
        return None
    return float(view) - float(database)


def compare(pairs, tolerance, out):
    rows = []
    misses = []
    for pair in pairs:
        name, paths = pair.split("=", 1)
        database_path, view_path = paths.split(",")
        database_groups, database_latencies = read_results(database_path)
        view_groups, view_latencies = read_results(view_path)
        if set(database_groups) != set(view_groups):
            raise ValueError(f"{name}: port groups differ: {sorted(set(database_groups) ^ set(view_groups))}")
        for group in sorted(database_groups):
            for check in ("setup", "hold"):
                database = database_groups[group][check]
                view = view_groups[group][check]
                gap = difference(database, view)
                agree = gap is not None and abs(gap) <= tolerance
                rows.append((name, group, check, database, view, "-" if gap is None else f"{gap:+.1f}", agree))
                if not agree:
                    misses.append(f"{name} {group} {check}: database {database}, view {view}")
        if not view_latencies:
            raise ValueError(f"{name}: no clock latency in {view_path}")
        for clock in sorted(view_latencies):
            if clock not in database_latencies:
                raise ValueError(f"{name}: no latency of {clock} in {database_path}")
            for side in ("min", "max"):
                database = database_latencies[clock][side]
                view = view_latencies[clock][side]
                gap = difference(database, view)
                agree = gap is not None and abs(gap) <= tolerance
                rows.append((name, clock, f"latency {side}", database, view, "-" if gap is None else f"{gap:+.1f}", agree))
                if not agree:
                    misses.append(f"{name} {clock} latency {side}: database {database}, view {view}")

    # Write the table, then the misses
    widths = [max(len(str(row[index])) for row in rows) for index in range(6)]
    with open(out, "w") as file:
        file.write(f"# view against database, tolerance {tolerance} ps\n")
        for row in rows:
            cells = [str(cell).ljust(width) for cell, width in zip(row[:6], widths)]
            file.write("  ".join(cells) + ("  agree" if row[6] else "  DIFFER") + "\n")
        for miss in misses:
            file.write(f"miss: {miss}\n")
    largest = max((abs(float(row[5])) for row in rows if row[6] and row[5] != "-"), default=0.0)
    print(f"view check: {len(rows) - len(misses)} of {len(rows)} figures agree within {tolerance} ps "
          f"(largest gap among them {largest:.1f} ps); table in {out}")
    for miss in misses:
        print(f"view check: DIFFER {miss}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--pair", action="append", required=True, help="NAME=DATABASE_RESULTS,VIEW_RESULTS")
    check.add_argument("--tolerance", type=float, required=True, help="largest gap in ps")
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.module, args.out)
        return 0
    try:
        return compare(args.pair, args.tolerance, args.out)
    except (OSError, ValueError) as error:
        print(f"view check: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
