#!/usr/bin/env python3
"""No file of a hand-off folder may name an absolute path of the build machine."""
import argparse
import os
import re
import sys

# Views and notes that every level folder holds
KINDS = (".gds", ".lef", ".lib", ".v", ".spef", ".sdc")

# Roots of a Unix file system. A match that follows a character of a name is part of a hierarchical name, such
# as u_group0/opt/, and is not a path.
ROOTS = rb"/(?:opt|var|work|tmp|home|root|usr|mnt|srv|scratch|proj|nfs|net)/[^\s\"'()\[\]{};,]*"
NAME = set(b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789_.-/]$\\")


def hits(data, pattern, binary):
    """Each match as (where, path): a line number in a text file, a byte offset in a binary one."""
    found = []
    for match in pattern.finditer(data):
        if match.start() and data[match.start() - 1] in NAME:
            continue
        line = data.count(b"\n", 0, match.start()) + 1
        where = f"byte {match.start()}" if binary else f"line {line}"
        found.append((where, match.group(0).decode(errors="replace")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="level folders of the hand-off")
    parser.add_argument("--prefix", action="append", default=[], help="absolute path of this machine to look for")
    args = parser.parse_args()

    prefixes = sorted({os.path.normpath(prefix) for prefix in args.prefix if prefix}, key=len, reverse=True)
    for prefix in prefixes:
        if not os.path.isabs(prefix):
            sys.exit(f"handoff paths: FAIL --prefix {prefix} is not an absolute path")
    words = [re.escape(prefix.encode()) + rb"(?:/[^\s\"'()\[\]{};,]*)?" for prefix in prefixes]
    pattern = re.compile(b"|".join(words + [ROOTS]))

    failed, scanned = 0, 0
    for folder in args.folders:
        if not os.path.isdir(folder):
            print(f"handoff paths: FAIL missing folder {folder}")
            failed += 1
            continue
        files = sorted(os.path.join(root, name) for root, dirs, names in os.walk(folder) for name in names)
        for kind in KINDS:
            if not any(path.endswith(kind) for path in files):
                print(f"handoff paths: FAIL no {kind} file in {folder}")
                failed += 1
        for path in files:
            with open(path, "rb") as stream:
                data = stream.read()
            binary = path.endswith(".gds") or b"\0" in data[:65536]
            for where, text in hits(data, pattern, binary):
                print(f"handoff paths: FAIL {path}, {where}: {text}")
                failed += 1
            scanned += 1
        print(f"handoff paths: {folder}: {len(files)} files scanned")
    print(f"handoff paths: {'FAIL' if failed else 'PASS'}, {scanned} files, {failed} findings")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
