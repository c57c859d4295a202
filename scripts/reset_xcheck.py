#!/usr/bin/env python3
"""Unknown control outputs around reset, in a four-state simulation of the RTL top"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*$", re.M)

# Clock periods and phases in ps, at the mode A rates
CLOCKS = {"clk_core": (941, 0), "clk_pcs": (941, 313), "clk_cfg": (8000, 1700), "scan_clk": (10000, 2900)}
RESET_HOLD_PS = 320000
RUN_AFTER_PS = 2400000
# Start checking once every reset has been held for 16 cycles of the slowest clock
CHECK_FROM_PS = 128000


class CheckError(Exception):
    pass


def say(text):
    print(f"reset-x: {text}", flush=True)


def read_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + top + r"\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    ports = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        port = PORT.match(line)
        if not port:
            raise CheckError(f"unparsed port line in {path}: {line.strip()}")
        width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
        ports.append((port.group(1), width, port.group(4)))
    return ports


def write_bench(path, top, ports, watched, settings):
    lines = ["`timescale 1ps/100fs", "", "module reset_xcheck_tb;", ""]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {range_text}{name};")
    lines += ["", "  integer samples;", "  integer unknown;", "  reg checking;"]
    for name, _ in watched:
        lines.append(f"  integer unknown_{name};")
        lines.append(f"  realtime last_{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]

    # Clocks
    for clock, (period, phase) in CLOCKS.items():
        lines.append("  initial begin")
        lines.append(f"    {clock} = 1'b0;")
        lines.append(f"    #{phase};")
        lines.append("    forever begin")
        lines.append(f"      #{period / 2:g} {clock} = ~{clock};")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    # Resets and steady inputs
    lines.append("  initial begin")
    lines.append("    checking = 1'b0;")
    lines.append("    samples = 0;")
    lines.append("    unknown = 0;")
    lines.append("    $timeformat(-9, 1, \" ns\", 0);")
    for name, _ in watched:
        lines.append(f"    unknown_{name} = 0;")
        lines.append(f"    last_{name} = 0;")
    for direction, width, name in ports:
        if direction == "input" and name not in CLOCKS:
            lines.append(f"    {name} = {width}'d{settings[name]};")
    lines.append(f"    $display(\"holding the resets for {RESET_HOLD_PS // 1000} ns\");")
    lines.append(f"    #{CHECK_FROM_PS};")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #{RESET_HOLD_PS - CHECK_FROM_PS};")
    for direction, width, name in ports:
        if direction == "input" and name.startswith("rst_"):
            lines.append(f"    {name} = 1'b1;")
    lines.append(f"    $display(\"released the resets, running {RUN_AFTER_PS // 1000} ns\");")
    for step in range(4):
        lines.append(f"    #{RUN_AFTER_PS // 4};")
        lines.append(f"    $display(\"%t: %0d samples, %0d unknown\", $realtime, samples, unknown);")
    for name, _ in watched:
        lines.append(f"    $display(\"{name}: %0d unknown samples, the last at %t\", unknown_{name}, last_{name});")
    lines.append("    if (unknown == 0 && samples > 0) begin")
    lines.append("      $display(\"XCHECK PASS, %0d samples of each control output\", samples);")
    lines.append("    end else begin")
    lines.append("      $error(\"XCHECK FAIL, %0d unknown values in %0d samples\", unknown, samples);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Sample every control output in the middle of each clk_core cycle
    lines.append("  always @(negedge clk_core) begin")
    lines.append("    if (checking) begin")
    lines.append("      samples = samples + 1;")
    for name, width in watched:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append(f"        last_{name} = $realtime;")
        lines.append("        if (unknown <= 10) begin")
        lines.append(f"          $display(\"ERROR %t: {name} is %b\", $realtime, {name});")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model file")
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILES --top TB --seed N")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drop-line", nargs=2, metavar=("FILE", "REGEX"), help="simulate a copy of FILE without the first line that matches REGEX")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Take the RTL file list and top from the design description
    design = json.load(open(args.design))
    top = design["top"]
    files = list(design["files"])
    missing = [path for path in files + args.model if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing source {missing[0]}")
    top_file = next((path for path in files if os.path.basename(path) == f"{top}.sv"), None)
    if top_file is None:
        raise CheckError(f"no file {top}.sv in {args.design}")
    ports = read_ports(top_file, top)
    say(f"{top}: {len(ports)} ports from {top_file}")

    # Watch every 1-bit output, and scan_out, which must stay known with test_mode low
    watched = [(name, width) for direction, width, name in ports if direction == "output" and (width == 1 or name == "scan_out")]
    say("watching " + ", ".join(name for name, _ in watched))
    settings = {}
    for direction, width, name in ports:
        if direction != "input" or name in CLOCKS:
            continue
        settings[name] = 1 if name.endswith("_ready") else 0
    for clock in CLOCKS:
        if clock not in [name for _, _, name in ports]:
            raise CheckError(f"{top} has no clock port {clock}")

    # Put the fault into a copy of one file
    if args.drop_line:
        source, pattern = args.drop_line
        if source not in files:
            raise CheckError(f"{source} is not in the design's file list")
        lines = open(source).read().splitlines(keepends=True)
        hit = next((number for number, line in enumerate(lines) if re.search(pattern, line)), None)
        if hit is None:
            raise CheckError(f"no line of {source} matches {pattern}")
        say(f"leaving out line {hit + 1} of {source}: {lines[hit].strip()}")
        copy = os.path.join(args.out, os.path.basename(source))
        open(copy, "w").write("".join(lines[:hit] + lines[hit + 1:]))
        files[files.index(source)] = copy

    bench = os.path.join(args.out, "reset_xcheck_tb.sv")
    write_bench(bench, top, ports, watched, settings)
    cell_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v") and name not in ("dff.v", "empty.v"))
    if not cell_files:
        raise CheckError(f"no cell models in {args.cells}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_files:
            handle.write(f"-v {path}\n")
        for path in args.model + files + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    say(f"wrote {bench} and {file_list}")

    # Run the simulator under a time limit and pass its progress through
    command = ["timeout", str(args.timeout)] + shlex.split(args.sim) + ["-f", file_list, "--top", "reset_xcheck_tb", "--seed", str(args.seed)]
    say("running " + " ".join(command))
    started = time.time()
    log_path = os.path.join(args.out, "sim.log")
    passed = False
    errors = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "XCHECK PASS" in line:
                passed = True
            if re.match(r"ERROR [\d.]+ ns:", line) or "XCHECK FAIL" in line:
                errors += 1
            print("  " + line.rstrip(), flush=True)
        process.wait()
    say(f"simulation ended with exit {process.returncode} after {time.time() - started:.0f} s, log in {log_path}")
    if process.returncode == 124:
        say(f"FAIL: the simulation ran past {args.timeout} s")
        return 2
    if errors:
        say("FAIL: a control output was unknown")
        return 1
    if process.returncode != 0 or not passed:
        say("FAIL: the simulation did not finish")
        return 2
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(2)
