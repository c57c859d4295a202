#!/usr/bin/env python3
"""Flat timing of the top with its partitions, one corner a session"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

RESULT = re.compile(r"^flat: RESULT (\S+) (\S+) setup_ps (\S+) hold_ps (\S+)$")
UNCONSTRAINED = re.compile(r"(\d+) unconstrained endpoints?", re.I)
NO_INPUT_DELAY = re.compile(r"(\d+) input ports? missing set_input_delay", re.I)
FIRST = re.compile(r"^flat: FIRST (\S+) (max_delay|clock) (\S+)$")


class FlatError(Exception):
    pass


def say(text):
    print(f"flat: {text}", flush=True)


def section(lines, name):
    """Return the lines between the START and END markers of a section, which must both be there."""
    try:
        start = lines.index(f"flat: {name} START")
        end = lines.index(f"flat: {name} END")
    except ValueError:
        raise FlatError(f"the log has no complete {name} section")
    return lines[start + 1:end]


def run_session(args, mode, corner, sdc, log_path):
    environment = dict(os.environ)
    spefs = []
    if args.top_spef:
        spefs += [".", args.top_spef]
    for instance in args.instance:
        spefs += [instance, args.partition_spef]
    environment.update({
        "FLAT_TOP": args.top,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": sdc,
        "FLAT_NETLISTS": " ".join(([args.partition] if args.partition else []) + [args.netlist]),
        "FLAT_SPEFS": " ".join(spefs),
        "FLAT_MACRO_LIBS": " ".join(args.macro_lib),
        "FLAT_CLOCK_TREE": "0" if args.trial else "1",
    })
    command = ["timeout", str(args.timeout)] + shlex.split(args.layout) + ["scripts/flat_timing.tcl"]
    say(f"{mode} {corner}: running " + " ".join(command))
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    lines = [line.rstrip("\n") for line in open(log_path)]
    say(f"{mode} {corner}: exit {process.returncode} after {time.time() - started:.0f} s, log in {log_path}")
    if process.returncode == 124:
        raise FlatError(f"{mode} {corner} ran past {args.timeout} s")
    results = [RESULT.match(line) for line in lines if line.startswith("flat: RESULT")]
    if process.returncode != 0 or len(results) != 1 or results[0] is None:
        raise FlatError(f"{mode} {corner} gave no result (exit {process.returncode})")

    # Any warning while the SDC is read means that a constraint matched nothing or could not be applied
    unmatched = [line for line in section(lines, "SDC") if "WARNING" in line or "Error" in line]
    unconstrained_lines = section(lines, "UNCONSTRAINED")
    counts = [int(match.group(1)) for match in map(UNCONSTRAINED.search, unconstrained_lines) if match]
    unconstrained = sum(counts)
    if not counts and any("unconstrained" in line for line in unconstrained_lines):
        raise FlatError(f"{mode} {corner}: cannot read the unconstrained endpoint report")
    endpoints = [line.strip() for line in unconstrained_lines if line.strip() and not UNCONSTRAINED.search(line)]
    if len(endpoints) != unconstrained:
        raise FlatError(f"{mode} {corner}: the report counts {unconstrained} unconstrained endpoints but names {len(endpoints)}")
    # Take the inputs without an input delay as unconstrained too
    delay_lines = section(lines, "NO INPUT DELAY")
    counts = [int(match.group(1)) for match in map(NO_INPUT_DELAY.search, delay_lines) if match]
    if not counts and any(line.strip() for line in delay_lines):
        raise FlatError(f"{mode} {corner}: cannot read the report of inputs without an input delay")
    inputs = [line.strip() for line in delay_lines if line.strip() and not NO_INPUT_DELAY.search(line)]
    if len(inputs) != sum(counts):
        raise FlatError(f"{mode} {corner}: the report counts {sum(counts)} inputs without an input delay but names {len(inputs)}")
    endpoints += inputs

    first_stages = []
    for line in section(lines, "FIRST STAGES"):
        match = FIRST.match(line)
        if not match:
            raise FlatError(f"{mode} {corner}: cannot read the first stage line '{line}'")
        first_stages.append((match.group(1), match.group(2), float(match.group(3))))
    setup, hold = float(results[0].group(3)), float(results[0].group(4))
    if abs(setup) > 1e20 or abs(hold) > 1e20:
        raise FlatError(f"{mode} {corner}: no constrained path")
    return setup, hold, unmatched, endpoints, first_stages


def drop_input_delay(text, port, netlist):
    """Write the bus of a port out bit by bit in the input delays of an SDC, leaving that port out."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        raise FlatError(f"{port} is no bit of a bus")
    bus, bit = match.group(1), int(match.group(2))
    declaration = re.search(rf"^\s*input\s+\[(\d+):(\d+)\]\s+{bus}\s*;", open(netlist).read(), re.M)
    if not declaration:
        raise FlatError(f"the netlist declares no input bus {bus}")
    high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
    rest = " ".join(f"{bus}[{index}]" for index in range(low, high + 1) if index != bit)
    lines = text.splitlines(keepends=True)
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("set_input_delay") and f"{bus}[*]" in line:
            lines[number] = line.replace(f"{bus}[*]", rest)
            changed += 1
    if changed == 0:
        raise FlatError(f"no input delay of the SDC names {bus}[*]")
    return "".join(lines)


def matches(pattern, name):
    """Match a name against a pattern in which * and ? are the only wildcards, so that bus brackets stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def read_listed(path):
    """Read the listed unconstrained endpoints: mode (or *), endpoint pattern, reason."""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise FlatError(f"{path}:{number}: a listed endpoint needs a mode, a pattern and a reason")
        entries.append({"mode": fields[0], "pattern": fields[1], "reason": fields[2], "used": 0, "line": number})
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--top-spef", help="parasitics of the top")
    parser.add_argument("--partition", help="final netlist of the partition")
    parser.add_argument("--partition-spef", help="parasitics of the partition")
    parser.add_argument("--instance", action="append", default=[], help="partition instance, such as u_chan0")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of an SRAM")
    parser.add_argument("--sdc-dir", required=True, help="folder of the mode SDC files")
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--layout", required=True, help="command that runs one Tcl script of the timer")
    parser.add_argument("--trial", action="store_true", help="accept a top without parasitics; the result is no verdict")
    parser.add_argument("--fault", action="store_true", help="add a constraint on a pin that does not exist to a copy of each SDC")
    parser.add_argument("--drop-input-delay", metavar="PORT", help="take the input delay off one port in a copy of each SDC")
    parser.add_argument("--listed", help="unconstrained endpoints that are expected, each with its mode and reason")
    parser.add_argument("--first-stage-bound", type=float, help="largest required time in ps on a synchronizer's first stage")
    parser.add_argument("--first-stage-exempt", action="append", default=[], help="first stage pin pattern that may have a looser bound")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    modes = args.mode or ["mode_a", "mode_b", "scan_shift"]
    corners = args.corner or ["SS", "FF"]
    label = "TRIAL with ideal clocks and no top parasitics, not a sign-off verdict" if args.trial else "final netlists and parasitics"
    say(f"{args.top}: {', '.join(modes)} at {', '.join(corners)}, {label}")

    # Require the netlists and parasitics
    needed = [("netlist of the top", args.netlist)]
    if not args.trial:
        needed.append(("parasitics of the top", args.top_spef))
    if args.instance:
        needed += [("partition netlist", args.partition), ("partition parasitics", args.partition_spef)]
    for what, path in needed:
        if not path or not os.path.isfile(path):
            raise FlatError(f"the {what} {path} is missing")
    if args.trial and args.top_spef:
        raise FlatError("a trial reads no top parasitics")

    listed = read_listed(args.listed) if args.listed else []
    if args.listed:
        say(f"{len(listed)} listed unconstrained endpoint patterns from {args.listed}")

    # Time each mode at each corner in a session of its own
    rows = []
    for mode in modes:
        sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
        if not os.path.isfile(sdc):
            raise FlatError(f"no SDC {sdc}")
        if args.fault:
            faulty = os.path.join(args.out, f"{mode}_fault.sdc")
            with open(faulty, "w") as handle:
                handle.write(open(sdc).read())
                handle.write("set_false_path -to [get_pins u_no_such_cell/D]\n")
            say(f"fault: {faulty} adds a false path to a pin that does not exist")
            sdc = faulty
        if args.drop_input_delay:
            faulty = os.path.join(args.out, f"{mode}_no_input_delay.sdc")
            with open(faulty, "w") as handle:
                handle.write(drop_input_delay(open(sdc).read(), args.drop_input_delay, args.netlist))
            say(f"fault: {faulty} takes the input delay off {args.drop_input_delay}")
            sdc = faulty
        for corner in corners:
            setup, hold, unmatched, endpoints, first_stages = run_session(args, mode, corner, sdc, os.path.join(args.out, f"{mode}_{corner}.log"))
            loose = []
            if args.first_stage_bound is not None and mode != "scan_shift":
                if not first_stages:
                    raise FlatError(f"{mode} {corner}: no synchronizer first stage found")
                for pin, kind, required in first_stages:
                    exempt = any(matches(pattern, pin) for pattern in args.first_stage_exempt)
                    if not exempt and (kind != "max_delay" or required > args.first_stage_bound):
                        loose.append(pin)
                        say(f"{mode} {corner}: first stage {pin} is bounded by {kind} at {required:.1f} ps, above {args.first_stage_bound:.0f} ps")
                say(f"{mode} {corner}: {len(first_stages)} first stages, {len(loose)} above {args.first_stage_bound:.0f} ps")
            for line in unmatched:
                say(f"{mode} {corner}: unmatched constraint: {line.strip()}")
            unlisted = []
            for endpoint in endpoints:
                entry = next((entry for entry in listed if entry["mode"] in ("*", mode) and matches(entry["pattern"], endpoint)), None)
                if entry:
                    entry["used"] += 1
                else:
                    unlisted.append(endpoint)
            for endpoint in unlisted:
                say(f"{mode} {corner}: unconstrained and not listed: {endpoint}")
            rows.append((mode, corner, setup, hold, len(unmatched), len(endpoints), len(unlisted), len(loose)))

    # Every listed pattern must still name an endpoint, so that the list stays true
    stale = [entry for entry in listed if entry["used"] == 0 and (entry["mode"] == "*" or entry["mode"] in modes)]
    for entry in stale:
        say(f"listed pattern on line {entry['line']} names no unconstrained endpoint: {entry['mode']} {entry['pattern']}")

    # Summarize
    print(f"flat: {'mode':<12}{'corner':<8}{'setup ps':>10}{'hold ps':>10}{'unmatched':>11}{'unconstrained':>15}{'unlisted':>10}{'loose first':>13}")
    misses = len(stale)
    for mode, corner, setup, hold, unmatched, unconstrained, unlisted, loose in rows:
        print(f"flat: {mode:<12}{corner:<8}{setup:>10.1f}{hold:>10.1f}{unmatched:>11}{unconstrained:>15}{unlisted:>10}{loose:>13}")
        misses += (setup < 0) + (hold < 0) + (unmatched > 0) + (unlisted > 0) + (loose > 0)
    if misses:
        say(f"FAIL: {misses} misses over {len(rows)} sessions" + (" (trial)" if args.trial else ""))
        return 1
    if args.trial:
        say("clean, but a trial without the top's parasitics is not a verdict")
        return 0
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FlatError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
