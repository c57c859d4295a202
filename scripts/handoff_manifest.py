#!/usr/bin/env python3
"""Manifest of the hand-off files"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

# Notes that travel with the files, keyed by what a file's name ends with
NOTES = {
    ".spef": "The platform's extraction rules hold one process corner, so the SPEF files of one level "
             "are the same extraction under each corner's name.",
    ".lib": "Liberty views carry no driving cells and no derates. The SRAMs fakeregfile_128x64 and fakeram_256x128 "
            "have a typical view only, so every figure that rests on them is an estimate; each top view's header "
            "names those figures.",
    "fec_channel.lef": "The partition's views come from mode A and serve every mode, since its only clock is clk_fec.",
    "_logic.v": "Netlist without fill, tap and decap cells.",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="path without suffix; .json and .txt are written")
    parser.add_argument("--root", required=True, help="folder that the file names count from")
    parser.add_argument("--database", action="append", required=True, help="LEVEL=PATH of the level's final database")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Name the commit, and say whether the tree differs from it
    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    databases = dict(entry.split("=", 1) for entry in args.database)
    for level, path in databases.items():
        if not os.path.isfile(path):
            sys.exit(f"manifest: no database {path} for {level}")

    # Hash each file and name the database of its level
    entries = []
    for path in args.files:
        name = os.path.relpath(path, args.root)
        level = name.split(os.sep)[0]
        if level not in databases:
            sys.exit(f"manifest: {name} lies in no level folder")
        notes = [note for ending, note in NOTES.items() if name.endswith(ending)]
        entries.append({"file": name, "sha256": sha256(path), "bytes": os.path.getsize(path),
                        "database": databases[level], "notes": notes})
        print(f"manifest: {name} {entries[-1]['sha256'][:16]}")

    manifest = {
        "commit": commit,
        "dirty": bool(changes),
        "changed_paths": [line[3:] for line in changes],
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "databases": {level: {"path": path, "sha256": sha256(path)} for level, path in databases.items()},
        "files": entries,
    }
    with open(args.out + ".json", "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")

    # Write the same as plain text
    with open(args.out + ".txt", "w") as file:
        state = f"dirty, {len(changes)} paths differ from it" if changes else "clean"
        file.write(f"commit {commit} ({state})\n")
        file.write(f"written {manifest['written']}\n")
        for level, database in manifest["databases"].items():
            file.write(f"database {level} {database['path']} {database['sha256']}\n")
        file.write("\n")
        for entry in entries:
            file.write(f"{entry['sha256']}  {entry['file']}  from {entry['database']}\n")
        file.write("\n")
        for ending, note in NOTES.items():
            file.write(f"note ({ending}): {note}\n")
    print(f"manifest: {len(entries)} files at commit {commit[:12]} ({state}) in {args.out}.json and .txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
