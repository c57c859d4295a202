#!/usr/bin/env python3
"""Inverter pairs that centre the channel clocks' duty cycle at every sink"""

import argparse
import functools
import sys

sys.setrecursionlimit(10000)


def read_tree(path):
    steps, sinks = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "node":
                steps[fields[2]] = (int(fields[1]), fields[3], float(fields[4]), int(fields[5]))
            elif fields[0] == "sink":
                sinks[fields[2]] = (int(fields[1]), float(fields[3]), fields[4:])
            else:
                raise SystemExit(f"swaps: FAIL, unread line in {path}: {line.strip()}")
    return steps, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", type=float, default=0.5)
    parser.add_argument("--slow-target", type=float, default=0.0)
    parser.add_argument("--fast-target", type=float, default=0.0)
    args = parser.parse_args()

    slow_steps, slow_sinks = read_tree(args.slow)
    fast_steps, fast_sinks = read_tree(args.fast)
    slow_sinks = {name: (channel, error - args.slow_target, cells) for name, (channel, error, cells) in slow_sinks.items()}
    fast_sinks = {name: (channel, error - args.fast_target, cells) for name, (channel, error, cells) in fast_sinks.items()}
    if set(slow_sinks) != set(fast_sinks) or set(slow_steps) != set(fast_steps):
        print("swaps: FAIL, the two corners' trees differ")
        return 2

    # Build each channel's tree from the join down
    children, sink_children, roots = {}, {}, {}
    for sink, (channel, _, cells) in slow_sinks.items():
        if not cells:
            print(f"swaps: FAIL, no cell on the way to {sink}")
            return 2
        roots.setdefault(channel, cells[0])
        if roots[channel] != cells[0]:
            print(f"swaps: FAIL, channel {channel} has two roots")
            return 2
        for parent, child in zip(cells, cells[1:]):
            children.setdefault(parent, set()).add(child)
        sink_children.setdefault(cells[-1], []).append(sink)

    def kind(name):
        master = slow_steps[name][1]
        if name.startswith("u_clock_gen"):
            return "fixed"
        if master.startswith("BUF"):
            return "buffer"
        if master.startswith("INV"):
            return "inverter"
        return "fixed"

    def key(value):
        return round(value / args.step)

    # Least worst error below a cell, and the swaps that give it, for the parity at its input and the
    # correction that the cells above have made at each corner
    @functools.lru_cache(maxsize=None)
    def best(name, parity, slow_key, fast_key):
        slow_correction, fast_correction = slow_key * args.step, fast_key * args.step
        slow_step, fast_step = slow_steps[name][2], fast_steps[name][2]
        flip = -2.0 if parity != slow_steps[name][3] else 0.0
        options = []
        if kind(name) == "buffer":
            options.append((parity, slow_correction + flip * slow_step, fast_correction + flip * fast_step, ()))
            options.append((1 - parity, slow_correction - slow_step, fast_correction - fast_step, (name,)))
        elif kind(name) == "inverter":
            options.append((1 - parity, slow_correction + flip * slow_step, fast_correction + flip * fast_step, ()))
        elif parity == 0:
            options.append((0, slow_correction, fast_correction, ()))
        result = (float("inf"), 0, ())
        for out_parity, slow_out, fast_out, swaps in options:
            worst, count, chosen = 0.0, len(swaps), swaps
            for sink in sink_children.get(name, []):
                if out_parity:
                    worst = float("inf")
                    break
                worst = max(worst, abs(slow_sinks[sink][1] + slow_out), abs(fast_sinks[sink][1] + fast_out))
            for child in sorted(children.get(name, ())):
                if worst == float("inf"):
                    break
                child_worst, child_count, child_chosen = best(child, out_parity, key(slow_out), key(fast_out))
                worst = max(worst, child_worst)
                count += child_count
                chosen += child_chosen
            if (round(worst, 1), count) < (round(result[0], 1), result[1]):
                result = (worst, count, chosen)
        return result

    chosen_all = []
    for channel in sorted(roots):
        before = max(max(abs(slow_sinks[s][1]), abs(fast_sinks[s][1])) for s in slow_sinks if slow_sinks[s][0] == channel)
        worst, count, chosen = best(roots[channel], 0, 0, 0)
        print(f"swaps: channel {channel} worst error {before:.1f} -> {worst:.1f} ps expected, {count} cells swapped")
        chosen_all.extend(chosen)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/choose_swaps.py from {args.slow} and {args.fast}\n")
        for name in chosen_all:
            handle.write(name + "\n")
    print(f"swaps: {len(chosen_all)} cells to swap for inverters in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
