#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

# VIEWS
# file, make target, database files it is made from
VIEWS = [
    ("rdoq.gds", "handoff-gds", ["6_final.gds"]),
    ("rdoq.lef", "handoff-lef", ["6_final.odb"]),
    ("rdoq_ss.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq_ss_early.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq_tt.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq_tt_early.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq_ff.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq_ff_early.lib", "handoff-lib", ["6_final.odb", "6_final.spef"]),
    ("rdoq.v", "handoff-netlist", ["6_final.odb"]),
    ("rdoq_pg.v", "handoff-netlist", ["6_final.odb"]),
    ("rdoq.spef", "handoff-spef", ["6_final.spef"]),
    ("rdoq_func.sdc", "handoff-sdc", ["6_final.odb", "6_final.spef"]),
    ("rdoq_shift.sdc", "handoff-sdc", ["6_final.odb", "6_final.spef"]),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.database)
    views = []
    for name, target, sources in VIEWS:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is missing")
        views.append({
            "file": name,
            "target": target,
            "sha256": digest(path),
            "from": [os.path.join(database, source) for source in sources],
        })

    files = sorted({source for name, target, sources in VIEWS for source in sources})
    manifest = {
        "design": "rdoq",
        "written_by": "scripts/handoff_manifest.py",
        "database": {
            "path": database,
            "files": {name: {
                "sha256": digest(os.path.join(database, name)),
                "modified": datetime.datetime.fromtimestamp(
                    os.path.getmtime(os.path.join(database, name)), datetime.timezone.utc).isoformat(timespec="seconds"),
            } for name in files},
        },
        "checkout": {
            "commit": git("rev-parse", "HEAD"),
            "uncommitted_changes": bool(git("status", "--porcelain")),
        },
        "views": views,
    }
    with open(arguments.out, "w") as output:
        json.dump(manifest, output, indent=2)
        output.write("\n")
    print(f"handoff_manifest: {len(views)} views from {database} at {manifest['checkout']['commit'][:7]}")


if __name__ == "__main__":
    main()
