#!/usr/bin/env python3
"""The frozen table's except list from the cells that the ECO changed"""

import sys

START = "# Cells that the ECO swaps or adds, written by eco/frozen_except.py"
END = "# End of the list"


def main():
    config, changed = sys.argv[1:3]
    names = [line.strip().replace("\\", "") for line in open(changed) if line.strip()]
    if not names:
        print(f"frozen: FAIL, no cell in {changed}")
        return 2
    text = open(config).read()
    if START not in text or END not in text:
        print(f"frozen: FAIL, no list markers in {config}")
        return 2
    head, rest = text.split(START, 1)
    tail = rest.split(END, 1)[1]
    block = [START, "except = ["] + [f'  "{name}",' for name in sorted(names)] + ["]", END]
    open(config, "w").write(head + "\n".join(block) + tail)
    print(f"frozen: {len(names)} cells listed in {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
