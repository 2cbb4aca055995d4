#!/usr/bin/env python3
"""Manifest of one level's hand-off folder: each file with its size and SHA-256."""

import argparse
import hashlib
import os
import subprocess
import sys

from handoff_check import CORNERS, PLATFORM, kit_files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    return subprocess.run(("git",) + command, check=True, capture_output=True, text=True).stdout


def table(title, folder, names):
    width = max(len(name) for name in names + ["file"])
    lines = [title, "%-*s %12s  %s" % (width, "file", "bytes", "sha256")]
    for name in names:
        path = os.path.join(folder, name)
        lines.append("%-*s %12d  %s" % (width, name, os.path.getsize(path), sha256(path)))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition-folder", help="the partition's hand-off folder, for the top")
    parser.add_argument("--partition-file", action="append", default=[],
                        help="a file of the partition's folder that the top's views need")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        own = sorted(name for name in os.listdir(args.folder)
                     if os.path.isfile(os.path.join(args.folder, name)) and name != "MANIFEST.txt")
        if not own:
            raise OSError("%s holds no files" % args.folder)
        if changed:
            state = "the work tree had uncommitted changes to %d files" % len(changed)
        else:
            state = "clean work tree"
        lines = ["%s hand-off views" % args.level, "",
                 "Commit: %s (%s)" % (commit, state), ""]
        lines += table("Files", args.folder, own)
        if args.partition_file:
            lines += table("Files read from the partition's hand-off folder (%s)"
                           % os.path.relpath(args.partition_folder, args.folder),
                           args.partition_folder, args.partition_file)
        kit = sorted({os.path.relpath(path, PLATFORM) for corner in CORNERS for path in kit_files(args.level, corner)})
        lines += table("Kit files read with these views (under the ASAP7 platform folder)", PLATFORM, kit)
    except (OSError, subprocess.CalledProcessError) as error:
        print("manifest: FAIL: %s" % error)
        return 1

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("manifest: %s, %d files, commit %s (%s)" % (args.folder, len(own), commit[:12], state))
    return 0


if __name__ == "__main__":
    sys.exit(main())
