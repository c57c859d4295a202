#!/usr/bin/env python3
"""Standby against full-load power"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
RESULT = re.compile(r"^power: RESULT (\w+) cells (\d+) others (\d+) pins (\d+) annotated (\d+) "
                    r"internal_mw (\S+) switching_mw (\S+) leakage_mw (\S+) total_mw (\S+)$")


class PowerError(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def newer(target, sources):
    if not os.path.isfile(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) < stamp for source in sources)


def run(command, log_path, timeout):
    """Run a tool under a time limit, keep its log and pass its progress lines through."""
    command = ["timeout", str(timeout)] + command
    say("running " + " ".join(command))
    started = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("standby:", "power:", "BENCH", "STANDBY", "FIGURE", "[")) or "ERROR" in line:
                print("  " + line.rstrip(), flush=True)
        process.wait()
    say(f"exit {process.returncode} after {time.time() - started:.0f} s, log in {log_path}")
    if process.returncode == 124:
        raise PowerError(f"{command[2]} ran past {timeout} s")
    return process.returncode, lines


def simulate(state, args, files, saif):
    """Write the state's file list and run it, keeping the activity of the scope."""
    scope_tail = "" if args.level == "keila_fec" else "." + args.instance
    # The standby bench counts time in ticks of 1 ps, and the workload is kept from time 0
    if state == "standby":
        top, bench, plusargs, start = "standby_tb", args.standby_bench, [f"+end_ns={args.end_ns}"], args.settle_ns * 1000
    else:
        top, bench, plusargs, start = "keila_fec_tb", args.bench, ["+test=workload", f"+period_ns={args.period_ns}"], 0
    sources = files + [bench]
    if newer(saif, sources):
        say(f"{state}: reusing {saif}, which is newer than the netlists and the bench")
        return
    file_list = os.path.join(args.out, f"{state}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    template = args.sim.format(saif=os.path.abspath(saif) + ".part", scope=top + ".dut" + scope_tail, start=start)
    command = shlex.split(template) + ["-f", file_list, "--top", top, "--seed", "1"] + plusargs
    status, lines = run(command, os.path.join(args.out, f"{state}_sim.log"), args.timeout)
    finished = "STANDBY DONE" if state == "standby" else "BENCH PASS"
    if status != 0 or finished not in lines or any("FAIL" in line for line in lines):
        raise PowerError(f"the {state} simulation did not pass (exit {status})")
    if not os.path.isfile(saif + ".part"):
        raise PowerError(f"the {state} simulation wrote no activity")
    os.replace(saif + ".part", saif)


def convert(saif, depth, tcl_path):
    """Turn the nets of a SAIF file into a Tcl dict of name under the scope, density per ps and duty."""
    if not os.path.isfile(saif):
        raise PowerError(f"no activity file {saif}")
    scale = None
    duration = None
    stack = []
    nets = 0
    toggling = 0
    with open(saif) as handle, open(tcl_path, "w") as out:
        for line in handle:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
                scale = int(match.group(1)) * SAIF_UNITS[match.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split()[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith(("(SAIF", "(DIRECTION", "(DESIGN", "(PROGRAM", "(DIVIDER", "(VENDOR", "(VERSION", "(DATE")) or not line:
                continue
            else:
                match = SAIF_NET.match(line)
                if not match:
                    raise PowerError(f"{saif}: cannot read line {line[:80]}")
                if scale is None or not duration:
                    raise PowerError(f"{saif}: no timescale or duration ahead of the nets")
                high, count = int(match.group(3)), int(match.group(5))
                instances = [re.sub(r"\\(.)", r"\1", name) for name in stack if name is not None][depth:]
                name = "/".join(instances + [re.sub(r"\\(.)", r"\1", match.group(1))])
                out.write(f"dict set activity {{{name}}} {{{count / (duration * scale):.6g} {high / duration:.6g}}}\n")
                nets += 1
                toggling += count > 0
    if not nets or scale is None or not duration:
        raise PowerError(f"{saif}: no nets, timescale or duration")
    say(f"{os.path.basename(saif)}: {nets} nets, {toggling} of them switching, over {duration * scale / 1000:.1f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["fec_channel", "keila_fec"])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--spef", required=True, help="parasitics of the level")
    parser.add_argument("--partition", help="final netlist of fec_channel, for the top")
    parser.add_argument("--partition-spef", help="parasitics of fec_channel, for the top")
    parser.add_argument("--instance", default="u_chan0", help="partition instance whose activity counts")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL around the level, with the partition's netlist in place")
    parser.add_argument("--bench", required=True, help="testbench with the workload run")
    parser.add_argument("--standby-bench", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of an SRAM, read so that the top links")
    parser.add_argument("--sim", required=True, help="simulator command with {saif}, {scope} and {start}")
    parser.add_argument("--layout", required=True, help="command that runs one Tcl script of the timer")
    parser.add_argument("--limit", type=float, default=15.0, help="standby power as a share of full load, in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="pins with simulated activity, in percent")
    parser.add_argument("--settle-ns", type=int, default=2000)
    parser.add_argument("--end-ns", type=int, default=6000)
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true", help="annotate the workload's activity in place of the standby one")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    say(f"{args.level}: standby against mode A full load, limit {args.limit:g}%")

    # Require the routed netlists and parasitics
    needed = [("final netlist", args.netlist), ("parasitics", args.spef)]
    if args.level == "keila_fec":
        needed += [("partition netlist", args.partition), ("partition parasitics", args.partition_spef)]
    for what, path in needed:
        if not path or not os.path.isfile(path):
            raise PowerError(f"the {what} {path} is missing, so {args.level} cannot be measured")

    # Simulate both states on the netlists
    cell_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v") and name != "dff.v")
    if not cell_files:
        raise PowerError(f"no cell models in {args.cells}")
    netlists = [args.partition, args.netlist] if args.level == "keila_fec" else [args.netlist]
    files = cell_files + args.model + args.rtl + netlists
    for path in files + [args.bench, args.standby_bench]:
        if not os.path.isfile(path):
            raise PowerError(f"no file {path}")
    activity = {}
    for state in ("standby", "workload"):
        saif = os.path.join(args.out, f"{state}.saif")
        simulate(state, args, files, saif)
        activity[state] = saif
    if args.fault:
        say("fault: the workload's activity stands in for standby")
        activity["standby"] = activity["workload"]

    # Compute each state's power in a session of its own
    results = {}
    for state in ("standby", "workload"):
        tcl = os.path.join(args.out, f"{state}_activity.tcl")
        convert(activity[state], 2 if args.level == "keila_fec" else 3, tcl)
        spefs = [".", args.spef]
        if args.level == "keila_fec":
            for index in range(4):
                spefs += [f"u_chan{index}", args.partition_spef]
        environment = {
            "POWER_STATE": state,
            "POWER_TOP": args.level,
            "POWER_NETLISTS": " ".join(netlists),
            "POWER_SPEFS": " ".join(spefs),
            "POWER_ACTIVITY": tcl,
            "POWER_MACRO_LIBS": " ".join(args.macro_lib),
        }
        os.environ.update(environment)
        status, lines = run(shlex.split(args.layout) + ["scripts/standby_power.tcl"], os.path.join(args.out, f"{state}_power.log"), args.timeout)
        found = [RESULT.match(line) for line in lines if line.startswith("power: RESULT")]
        if status != 0 or len(found) != 1 or found[0] is None:
            raise PowerError(f"the {state} power run gave no result (exit {status})")
        match = found[0]
        results[state] = {
            "cells": int(match.group(2)),
            "pins": int(match.group(4)),
            "annotated": int(match.group(5)),
            "internal": float(match.group(6)),
            "switching": float(match.group(7)),
            "leakage": float(match.group(8)),
            "total": float(match.group(9)),
        }

    # Compare the states
    print(f"power: {'state':<10}{'cells':>9}{'annotated':>12}{'internal mW':>14}{'switching mW':>15}{'leakage mW':>13}{'total mW':>11}")
    for state, figures in results.items():
        share = 100.0 * figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
        figures["share"] = share
        print(f"power: {state:<10}{figures['cells']:>9}{share:>11.1f}%{figures['internal']:>14.3f}"
              f"{figures['switching']:>15.3f}{figures['leakage']:>13.4f}{figures['total']:>11.3f}")
    for state, figures in results.items():
        if figures["share"] < args.min_annotated:
            raise PowerError(f"only {figures['share']:.1f}% of the {state} pins have simulated activity, below {args.min_annotated:g}%")
    if results["workload"]["total"] <= 0:
        raise PowerError("full-load power is zero")
    ratio = 100.0 * results["standby"]["total"] / results["workload"]["total"]
    say(f"standby is {ratio:.1f}% of full load, limit {args.limit:g}%")
    if ratio > args.limit:
        say("FAIL: standby power is above its share of full load")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
