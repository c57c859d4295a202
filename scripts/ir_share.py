#!/usr/bin/env python3
"""Static IR drop of each level against its share of the rail budget"""

import argparse
import csv
import json
import os
import re
import shutil
import sys

DROP_ITEM = re.compile(r"^([\d.]+) %")


class ShareError(Exception):
    pass


def say(text):
    print(f"ir: {text}", flush=True)


def supply_volts(tcl_path):
    match = re.search(r'^set ::so::volts "([\d.]+)"', open(tcl_path).read(), re.M)
    if not match:
        raise ShareError(f"{tcl_path}: no supply voltage")
    return float(match.group(1))


def worst_drop(csv_path, volts, ground):
    """Return the largest drop in mV over the pins of a voltage file, and the pin."""
    worst = None
    with open(csv_path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            raise ShareError(f"{csv_path}: no Voltage column")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = 1000.0 * (voltage if ground else volts - voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        raise ShareError(f"{csv_path}: no pins")
    return worst


def read_level(name, folder, share):
    """Return the drop in percent of each rail of one level's sign-off run."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise ShareError(f"no sign-off run of {name}: {report_path} is missing, so its share of {share:g}% is not measured")
    report = json.load(open(report_path))
    if report.get("top") != name:
        raise ShareError(f"{report_path} is a run of {report.get('top')}, not {name}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise ShareError(f"{report_path}: the ir check did not run ({check.get('status') if check else 'absent'})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_ITEM.match(item["text"])
        if not match:
            raise ShareError(f"{report_path}: cannot read the ir item {item['name']}: {item['text']}")
        reported = float(match.group(1))
        tcl_path = os.path.join(folder, "ir", f"{rail}.tcl")
        csv_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        for path in (tcl_path, csv_path):
            if not os.path.isfile(path):
                raise ShareError(f"{path} is missing")
        volts = supply_volts(tcl_path)
        ground = rail.startswith(("VSS", "GND"))
        millivolts, pin = worst_drop(csv_path, volts, ground)
        measured = 100.0 * millivolts / (1000.0 * volts)
        say(f"{name} {rail}: {measured:.3f}% ({millivolts:.2f} mV of {volts:g} V) at {pin}, report {reported:.3f}%")
        # Keep the worse of the two figures, so that a voltage file edited after the run still counts
        if abs(measured - reported) > 0.01:
            say(f"{name} {rail}: the voltage file and the report differ by {abs(measured - reported):.3f}%, the larger counts")
        drops[rail] = max(measured, reported)
    if not drops:
        raise ShareError(f"{report_path}: the ir check names no rail")
    return drops


def check_macro_power(folder, expected, instances):
    """Require every SRAM of the top's IR run to carry at least its stated power."""
    table_path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(table_path):
        raise ShareError(f"{table_path} is missing, so the SRAM powers of the run cannot be read")
    masters = {}
    with open(table_path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in expected:
                masters[row["instance"]] = row["cell"]
    problems = []
    for rail_tcl in sorted(name for name in os.listdir(os.path.join(folder, "ir")) if name.endswith(".tcl")):
        text = open(os.path.join(folder, "ir", rail_tcl)).read()
        match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
        if not match:
            raise ShareError(f"{rail_tcl}: no instance powers")
        values = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
        watts = {re.sub(r"\\(.)", r"\1", values[index]): float(values[index + 1]) for index in range(0, len(values) - 1, 2)}
        counts = {master: 0 for master in expected}
        for instance, master in masters.items():
            counts[master] += 1
            power_mw = 1000.0 * watts.get(instance, 0.0)
            if power_mw < expected[master] - 1e-6:
                problems.append(f"{rail_tcl}: {instance} ({master}) carries {power_mw:.3f} mW, below {expected[master]:g} mW")
        say(f"{rail_tcl}: " + ", ".join(f"{counts[master]} {master} at {expected[master]:g} mW or more" for master in expected))
        for master, count in counts.items():
            if count != instances[master]:
                problems.append(f"{rail_tcl}: {count} instances of {master} where the design has {instances[master]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER:SHARE, the top first")
    parser.add_argument("--total", type=float, default=3.0, help="limit of the summed drop of a rail, in percent")
    parser.add_argument("--macro", action="append", default=[], help="MASTER=MW*COUNT, the SRAM power the top's run must use and the instance count")
    parser.add_argument("--fault", help="folder for a copy of the partition's run with one pin 2% below its rail")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, _, rest = entry.partition("=")
        folder, _, share = rest.rpartition(":")
        levels.append((name, folder, float(share)))
    expected = {}
    instances = {}
    for item in args.macro:
        master, _, value = item.partition("=")
        power, _, count = value.partition("*")
        expected[master] = float(power)
        instances[master] = int(count)
    say("shares: " + ", ".join(f"{name} {share:g}%" for name, _, share in levels) + f", {args.total:g}% a rail in all")

    # Copy the partition's run and lower one cell pin by 2% of the supply
    if args.fault:
        name, folder, share = levels[-1]
        os.makedirs(os.path.join(args.fault, "ir"), exist_ok=True)
        shutil.copy(os.path.join(folder, "report.json"), args.fault)
        for item in os.listdir(os.path.join(folder, "ir")):
            if item.endswith(".tcl") or item.endswith(".voltage.csv"):
                shutil.copy(os.path.join(folder, "ir", item), os.path.join(args.fault, "ir", item))
        csv_path = os.path.join(args.fault, "ir", "VDD.voltage.csv")
        rows = list(csv.reader(open(csv_path, newline="")))
        volts = supply_volts(os.path.join(args.fault, "ir", "VDD.tcl"))
        victim = rows[len(rows) // 2]
        victim[-1] = f"{volts * 0.98:.6f}"
        with open(csv_path, "w", newline="") as handle:
            csv.writer(handle).writerows(rows)
        say(f"fault: {victim[0]} pin {victim[1]} set to {victim[-1]} V in {csv_path}")
        levels[-1] = (name, args.fault, share)

    # Judge each level against its share, the partition first since the top may not have run
    drops = {}
    misses = []
    errors = []
    for name, folder, share in reversed(levels):
        try:
            drops[name] = read_level(name, folder, share)
        except ShareError as error:
            errors.append(str(error))
            say(f"FAIL: {error}")
            continue
        for rail, drop in drops[name].items():
            verdict = "within" if drop <= share else "ABOVE"
            say(f"{name} {rail}: {drop:.3f}% {verdict} its share of {share:g}%")
            if drop > share:
                misses.append(f"{name} {rail} {drop:.3f}% above {share:g}%")

    # Check the top's SRAM powers and the sum over the levels
    top_name, top_folder, _ = levels[0]
    if top_name in drops:
        for problem in check_macro_power(top_folder, expected, instances):
            say(f"FAIL: {problem}")
            misses.append(problem)
    if len(drops) == len(levels):
        rails = set.intersection(*(set(level) for level in drops.values()))
        if not rails:
            errors.append("the levels share no rail name")
        for rail in sorted(rails):
            total = sum(level[rail] for level in drops.values())
            verdict = "within" if total <= args.total else "ABOVE"
            say(f"{rail}: {' + '.join(f'{drops[name][rail]:.3f}' for name, _, _ in levels)} = {total:.3f}% {verdict} {args.total:g}%")
            if total > args.total:
                misses.append(f"{rail} sum {total:.3f}% above {args.total:g}%")
    else:
        say("the sum over the levels is not measured while a level's run is missing")

    if misses:
        say("FAIL: " + "; ".join(misses))
        return 1
    if errors:
        say("FAIL: no verdict on the whole budget")
        return 2
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ShareError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
