#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views and its excerpt
# ============================================================================
"""Lists the hand-off views with their level, stage, size and sha256.

usage: handoff_manifest.py manifest --root DIR --output FILE
                               [--database LEVEL:PATH ...] LEVEL:STAGE:PATH ...
       handoff_manifest.py excerpt --manifest FILE --output FILE
"""

import argparse
import hashlib
import os
import subprocess
import sys

HEADER = ("level", "file", "stage", "bytes", "sha256")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def commit(root):
    def git(*words):
        return subprocess.run(["git", "-C", root, *words], capture_output=True, text=True,
                              check=True).stdout.strip()
    try:
        head = git("rev-parse", "--short=12", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest.py: no commit for {root}: {error}")
    return f"{head}{' with uncommitted changes' if changed else ''}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(HEADER))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in rows]


def write_manifest(options):
    rows = [HEADER]
    for view in options.views:
        try:
            level, stage, path = view.split(":", 2)
        except ValueError:
            sys.exit(f"handoff_manifest.py: {view} is not LEVEL:STAGE:PATH")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest.py: {path} is missing or empty")
        name = os.path.relpath(path, options.root)
        rows.append((level, name, stage, str(os.path.getsize(path)), digest(path)))

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lines = [
        "# Hand-off views of hfe_bank and hfe_top, written by scripts/handoff_manifest.py",
        f"# commit {commit(project)}",
    ]
    for database in options.database:
        level, path = database.split(":", 1)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest.py: {path} is missing")
        lines.append(f"# {level} from {os.path.relpath(path, project)} sha256 {digest(path)}")
    lines.extend(table(rows))
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest.py: {len(rows) - 1} views in {options.output}")


def write_excerpt(options):
    with open(options.manifest) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# Hand-off views"):
        sys.exit(f"handoff_manifest.py: {options.manifest} is not a hand-off manifest")
    # The commit and the view table; the databases' lines name build paths.
    excerpt = [
        "# Excerpt of build/handoff/MANIFEST.txt (make handoff), written by "
        "scripts/handoff_manifest.py excerpt (make handoff-record)",
        lines[1],
    ] + [line for line in lines if not line.startswith("#")]
    with open(options.output, "w") as handle:
        handle.write("\n".join(excerpt) + "\n")
    print(f"handoff_manifest.py: excerpt in {options.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True, help="folder that the file names count from")
    manifest.add_argument("--output", required=True)
    manifest.add_argument("--database", action="append", default=[], help="LEVEL:PATH of a final database")
    manifest.add_argument("views", nargs="+", help="LEVEL:STAGE:PATH of each view")
    excerpt = commands.add_parser("excerpt")
    excerpt.add_argument("--manifest", required=True)
    excerpt.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "manifest":
        write_manifest(options)
    else:
        write_excerpt(options)


if __name__ == "__main__":
    main()
