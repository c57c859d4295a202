#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF"""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")


def read_settings(path):
    """Return the plain `set name value` lines of a flow settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Return each macro's class, size and the box of its signal pins."""
    masters = {}
    for path in paths:
        name = None
        in_pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not in_pin:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                in_pin = "supply"
            elif words[0] == "RECT" and in_pin and in_pin != "supply":
                masters[name]["pins"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and in_pin == "supply" and words[1] in ("VDD", "VSS"):
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return die, rows, components, pins, nets and supply layers of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "supply_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = tuple(numbers[:4])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b", stripped):
            section = stripped.split()[0]
            statement = ""
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)
        else:
            name, master = text.split()[1:3]
            design["components"][unescape(name)] = (master, None, None, None)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "special": "+ SPECIAL" in text,
            "net": re.search(r"\+ NET (\S+)", text).group(1),
        }
    elif section == "NETS":
        name = text.split()[1]
        terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in terms]
    elif section == "SPECIALNETS":
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad)\b", text))


def box_of(component, masters, dbu):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def pin_face(component, masters):
    """Edge of the placed macro that its signal pins lie on."""
    master, x, y, orient = component
    width, height = masters[master]["size"]
    pins = masters[master]["pins"]
    if not pins:
        return None
    middle_x = sum((rect[0] + rect[2]) / 2 for rect in pins) / len(pins)
    middle_y = sum((rect[1] + rect[3]) / 2 for rect in pins) / len(pins)
    gaps = {"west": middle_x, "east": width - middle_x, "south": middle_y, "north": height - middle_y}
    face = min(gaps, key=gaps.get)
    turns = {
        "N": {}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }
    return turns[orient].get(face, face)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}{': ' + detail if detail else ''}", flush=True)
        if not ok:
            self.failures += 1


def check_utilization(report, design, masters, settings):
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        report.check(False, "utilization", "the DEF has no rows")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + round(0.27 * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component[0]]["size"]
        used += width * height
    low, high = (float(value) for value in settings["utilization_range"])
    share = used / core_area
    report.check(low <= share <= high, "utilization", f"{share:.1%} of {core_area:.0f} um2 (planned {low:.0%} to {high:.0%})")


def check_macros(report, design, masters, settings):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if masters[component[0]]["class"] == "BLOCK"}
    if not macros:
        print("note: no macros, so halos and orientation are not judged", flush=True)
        return
    halo = round(float(settings["macro_halo"]) * dbu)
    room = round(float(settings["macro_pin_room"]) * dbu)
    boxes = {name: box_of(component, masters, dbu) for name, component in macros.items()}
    die = design["die"]
    for name, box in sorted(boxes.items()):
        inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, f"macro {name} inside the die")
        clash = [other for other, other_box in boxes.items() if other != name and overlaps(box, other_box)]
        report.check(not clash, f"macro {name} overlaps no macro", ", ".join(clash))
    crowded = defaultdict(list)
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        cell_box = box_of(component, masters, dbu)
        for macro, box in boxes.items():
            if overlaps(cell_box, grow(box, halo)):
                crowded[macro].append(name)
    for macro in sorted(boxes):
        cells = crowded.get(macro, [])
        report.check(not cells, f"halo of {settings['macro_halo']} um around {macro}",
                     f"{len(cells)} cells inside, such as {cells[0]}" if cells else "")
    for name, component in sorted(macros.items()):
        face = pin_face(component, masters)
        if face is None:
            continue
        box = boxes[name]
        strip = {
            "west": (box[0] - room, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + room, box[3]),
            "south": (box[0], box[1] - room, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + room),
        }[face]
        open_die = die[0] <= strip[0] and die[1] <= strip[1] and strip[2] <= die[2] and strip[3] <= die[3]
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(strip, other_box)]
        report.check(open_die and not blocked, f"pins of {name} face logic to the {face}",
                     "" if open_die and not blocked else f"{settings['macro_pin_room']} um before them: " + (", ".join(blocked) or "the die edge"))


def check_pins(report, design, settings):
    die = design["die"]
    sides = dict(zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]))
    wrong = defaultdict(list)
    count = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        prefix = next((prefix for prefix in sides if name.startswith(prefix)), None)
        if prefix is None or pin["at"] is None:
            wrong["(no side)"].append(name)
            continue
        x, y = pin["at"]
        gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        count[prefix] += 1
        if min(gaps, key=gaps.get) != sides[prefix]:
            wrong[prefix].append(name)
    for prefix, edge in sides.items():
        report.check(count[prefix] > 0 and not wrong[prefix], f"pins {prefix}* on the {edge} edge",
                     f"{count[prefix]} pins" + (f", {len(wrong[prefix])} elsewhere, such as {wrong[prefix][0]}" if wrong[prefix] else ""))
    report.check(not wrong["(no side)"], "every pin has a planned side", ", ".join(wrong["(no side)"][:5]))


def check_layers(report, design, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    max_layer = settings["max_layer"]
    report.check(top is None or max_layer == top, "routing layer limit of the flow", f"{max_layer}, the limits say {top}")
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(max_layer)]
    report.check(not high, f"signal pins at or below {max_layer}", ", ".join(high[:5]))
    used = sorted(design["supply_layers"], key=LAYERS.index)
    report.check(bool(used) and (supply is None or used[-1] == supply), "supply grid reaches the supply layer",
                 f"{' '.join(used)}, the limits say {supply}")


def follow(design, net, owners):
    """Scan inputs and output ports reached from a net through buffers, inverters and lock-up latches."""
    reached = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                if current != net or pin.startswith("scan_out"):
                    reached.append(("PIN", pin))
                continue
            master = design["components"][inst][0]
            if FLOP.match(master) and pin == "SI":
                reached.append((inst, pin))
            elif (PASS_CELLS.match(master) and pin == "A") or (LOCKUP.match(master) and pin == "D"):
                output = owners.get((inst, "Y" if pin == "A" else "Q"))
                if output:
                    stack.append(output)
    return [item for item in reached if item[0] != "PIN" or item[1].startswith("scan_out")]


def check_scan(report, design, settings):
    chains = int(settings["scan_chains"])
    first = int(settings.get("scan_first_port", 0))
    owners = {}
    for net, terms in design["nets"].items():
        for term in terms:
            owners[term] = net
    flops = {name for name, component in design["components"].items() if FLOP.match(component[0])}
    no_end = settings.get("scan_no_end_patterns", [])
    on_chain = set()
    for chain in range(chains):
        port = first + chain
        start = design["pins"].get(f"scan_in[{port}]")
        if start is None:
            report.check(False, f"scan chain {chain}", f"no port scan_in[{port}]")
            continue
        net = start["net"]
        length = 0
        end = None
        last = None
        while True:
            reached = follow(design, net, owners)
            if len(reached) != 1:
                end = f"{len(reached)} successors after {last or 'the input'}"
                break
            inst, pin = reached[0]
            if inst == "PIN":
                end = pin
                break
            if inst in on_chain:
                end = f"a loop at {inst}"
                break
            on_chain.add(inst)
            length += 1
            last = inst
            net = owners.get((inst, "QN"))
        bad_end = last is not None and any(fnmatch.fnmatchcase(last, pattern) for pattern in no_end)
        report.check(end == f"scan_out[{port}]" and not bad_end, f"scan chain {chain}",
                     f"{length} flops, ends at {end}" + (f" behind the synchronizer stage {last}" if bad_end else ""))
    missing = sorted(flops - on_chain)
    report.check(not missing, "every scan flop on a chain",
                 f"{len(flops)} scan flops" + (f", {len(missing)} off every chain, such as {missing[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    print(f"check: {args.def_file} against {args.settings}", flush=True)
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({component[0] for component in design["components"].values()} - set(masters))
    report = Report()
    report.check(not unknown, "every master has a LEF", ", ".join(unknown[:5]))
    if unknown:
        return 1
    check_utilization(report, design, masters, settings)
    check_macros(report, design, masters, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings, limits)
    check_scan(report, design, settings)
    print(f"check: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
