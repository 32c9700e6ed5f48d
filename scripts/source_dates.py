#!/usr/bin/env python3
# ============================================================================
# source_dates.py : give unchanged sources back their earlier dates
# ============================================================================
"""Make a date-based make rebuild a stage only when a source's content changes.

A fresh checkout gives every file a new date, so make would redo every stage
although build/ still holds its results. For each tracked file this keeps every
content digest seen and the date under which each was first seen, in
build/stamps/source_dates.json. A file whose digest is on record gets that
date back, also when an edit is undone; a new or changed file keeps its own
date and is recorded with it.
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"],
                            capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: source_dates.py ROOT RECORD\n")
        return 2
    root, record_path = argv
    try:
        names = tracked_files(root)
    except (OSError, subprocess.CalledProcessError):
        print("source_dates.py: not a git checkout, dates left as they are")
        return 0

    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    restored = 0
    for name in names:
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        seen = record.get(name, {})
        if "sha256" in seen:
            # record of one digest a file, as first written
            seen = {seen["sha256"]: seen["mtime_ns"]}
        if content in seen:
            if os.stat(path).st_mtime_ns != seen[content]:
                os.utime(path, ns=(seen[content], seen[content]))
                restored += 1
        else:
            seen[content] = os.stat(path).st_mtime_ns
        record[name] = seen

    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    # CI runs make in parallel groups, each of which runs this script: a
    # temporary file of one name was renamed away under the other run
    # (FileNotFoundError), so each process writes its own.
    temporary = f"{record_path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    if restored:
        print(f"source_dates.py: {restored} unchanged sources given back their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
