#!/usr/bin/env python3
"""Run the model tests against broken copies of the model; every copy must fail"""

import os
import shutil
import subprocess
import sys
import tempfile

MODEL_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir))

# (file, original text, broken text, what is broken)
MUTANTS = [
    ("gf.py", "PRIMITIVE = 0x409", "PRIMITIVE = 0x40B", "field polynomial"),
    ("rs.py", "[gf.alpha(j), 1]", "[gf.alpha(j + 1), 1]", "generator roots"),
    ("rs.py", "for k in range(PARITY - 1, -1, -1)]", "for k in range(PARITY)]", "parity order"),
    ("rs.py", "fail = len(positions) != degree", "fail = False", "root count check"),
    ("rs.py", "gf.poly_eval(odd_part(lam), x_inverse)", "gf.poly_eval(lam[1:], x_inverse)",
     "Forney denominator"),
    ("flits.py", "CRC_INIT = 0xFFFF", "CRC_INIT = 0x0000", "CRC initial value"),
    ("flits.py", "(data >> n)) & 1", "(data >> (bits - 1 - n))) & 1", "CRC bit order"),
    ("flits.py", "return flit ^ ((seq & 0xFF) << DATA_BITS)",
     "return flit ^ ((seq & 0xFF) << (DATA_BITS + 8))", "number position"),
    ("link.py", "word |= self.ack_seq << 10", "word |= self.ack_seq << 9", "link word packing"),
    ("link.py", "if difference < 128:", "if difference <= 128:", "modulo compare"),
    ("link.py", "flits.FLIT_MASK) << (LINK_BITS + flits.FLIT_BITS * f)",
     "flits.FLIT_MASK) << (LINK_BITS + flits.FLIT_BITS * f + 1)", "flit position"),
    ("pcs.py", "(port & 0x3) << 1", "(port & 0x3) << 2", "slot tag"),
    ("pcs.py", "            if self.open is not None:\n                self.events.append",
     "            if False:\n                self.events.append", "early start drop"),
    ("replay.py", "result.verdict = (ACK, (self.expected - 1) % 256)",
     "result.verdict = (ACK, self.expected)", "ack number"),
    ("replay.py", "if compare(seq, self.expected) == \"below\":\n                continue",
     "if False:\n                continue", "skip below E"),
    ("replay.py", "                self._free_below(offset)\n",
     "                self._free_below(min(offset + 1, self.outstanding))\n", "nak freeing"),
    ("replay.py", "size = min(REPLAY_ENTRIES // shares, MAX_WINDOW)",
     "size = REPLAY_ENTRIES // shares", "window limit"),
    ("replay.py", "if self.group_count and self.group_next != self.replay_ptr:",
     "if False:", "group closing before a replay"),
    ("replay.py", "            self.answered = True\n            return result",
     "            return result", "answered state"),
    ("replay.py", "if self.restarting and self.since_reset < self.retry_timeout:",
     "if False:", "restart guard"),
    ("replay.py", "if not self.restarting and not self.answered:", "if not self.restarting:",
     "repeated request"),
    ("replay.py", "        if self.replay_ptr is not None:\n            self.timer = 0\n        elif",
     "        if False:\n            self.timer = 0\n        elif", "retry timer hold"),
]


def run_tests(directory):
    command = [sys.executable, "-m", "unittest", "discover", "-s",
               os.path.join(directory, "tests")]
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True)
    return result.returncode


def main():
    survivors = 0
    for name, original, broken, label in MUTANTS:
        with tempfile.TemporaryDirectory() as scratch:
            copy = os.path.join(scratch, "model")
            shutil.copytree(MODEL_DIR, copy, ignore=shutil.ignore_patterns("__pycache__"))
            path = os.path.join(copy, "keila_model", name)
            with open(path) as handle:
                text = handle.read()
            if text.count(original) != 1:
                print("mutant %-32s cannot be applied" % label)
                survivors += 1
                continue
            with open(path, "w") as handle:
                handle.write(text.replace(original, broken))
            caught = run_tests(copy) != 0
        print("mutant %-32s %s" % (label, "caught" if caught else "NOT CAUGHT"), flush=True)
        if not caught:
            survivors += 1
    print("%d of %d mutants not caught" % (survivors, len(MUTANTS)))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
