#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off folder and its manifest
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def modified(path):
    return datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc).isoformat(timespec="seconds")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# The commit of the working tree, marked when tracked files differ from it or
# files stand beside it that git does not ignore. Git runs in the repository
# that holds this script, since the ECO's hand-off runs from a folder of links
# under build/.
def commit():
    repository = Path(__file__).resolve().parent
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True,
                              cwd=repository).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True,
                                cwd=repository).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the commit: {error}")
    return head + ("-dirty" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest")
    parser.add_argument("--out", required=True, help="hand-off folder, written anew")
    parser.add_argument("--layout", required=True, help="final database that every piece describes")
    parser.add_argument("--piece", action="append", default=[], metavar="TARGET:PATH[:NAME]",
                        help="a file, the make target that builds it and its name in the folder")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        fail(f"no layout {args.layout}")
    if not args.piece:
        fail("no piece is named")
    layout_time = os.stat(args.layout).st_mtime_ns

    # ------------------------------------------------------------------------
    # Pieces
    # ------------------------------------------------------------------------

    # A piece is stale when it was last written before the final database, since
    # every stage that changes the layout rewrites that database.
    pieces, faults, names = [], [], set()
    for spec in args.piece:
        parts = spec.split(":")
        if len(parts) not in (2, 3) or not all(parts):
            fail(f"cannot read the piece '{spec}'")
        target, path = parts[:2]
        name = parts[2] if len(parts) == 3 else os.path.basename(path)
        if name in names:
            fail(f"two pieces are named {name}")
        names.add(name)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing (make {target})")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty (make {target})")
        elif os.stat(path).st_mtime_ns < layout_time:
            faults.append(f"{path} of {modified(path)} is older than {args.layout} of {modified(args.layout)} (make {target})")
        pieces.append((target, path, name))
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} of {len(pieces)} pieces missing or stale, nothing is handed off")

    # ------------------------------------------------------------------------
    # Folder and manifest
    # ------------------------------------------------------------------------

    # The folder may be reached through a link (the ECO's build/handoff), which
    # stays and points at the new folder.
    out = os.path.realpath(args.out)
    partial = out + ".part"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    files = []
    for target, path, name in pieces:
        shutil.copy2(path, os.path.join(partial, name))
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path),
                      "target": target, "source": path})

    manifest = {
        "commit": commit(),
        "layout": {"file": args.layout, "modified": modified(args.layout)},
        "files": files,
    }
    with open(os.path.join(partial, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)

    width = max(len(entry["file"]) for entry in files)
    for entry in files:
        print(f"  {entry['file']:<{width}}  {entry['bytes']:>11,}  {entry['sha256'][:16]}  make {entry['target']}")
    print(f"handoff: {len(files)} files and manifest.json in {args.out}, commit {manifest['commit']}")


if __name__ == "__main__":
    main()
