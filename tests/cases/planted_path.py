#!/usr/bin/env python3
"""Write a hand-off level folder whose constraints source a helper by an absolute path, and whose LEF names a path."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="a level folder of the hand-off")
    parser.add_argument("target", help="new folder: links to the source's files, with two of them changed")
    parser.add_argument("--sdc", required=True, help="constraints file, relative to the folder, to source --helper")
    parser.add_argument("--helper", required=True, help="absolute path that the constraints source")
    parser.add_argument("--lef", required=True, help="LEF, relative to the folder, to name --origin in a comment")
    parser.add_argument("--origin", required=True, help="absolute path that the LEF names")
    args = parser.parse_args()

    # Link every file, then replace the two to be changed by copies
    if os.path.exists(args.target):
        sys.exit(f"planted path: {args.target} exists")
    for root, dirs, names in os.walk(args.source):
        folder = os.path.join(args.target, os.path.relpath(root, args.source))
        os.makedirs(folder)
        for name in names:
            os.symlink(os.path.abspath(os.path.join(root, name)), os.path.join(folder, name))
    changes = ((args.sdc, f"source {args.helper}\n"), (args.lef, f"# written from {args.origin}\n"))
    for name, line in changes:
        path = os.path.join(args.target, name)
        if not os.path.islink(path):
            sys.exit(f"planted path: no {name} in {args.source}")
        with open(path) as stream:
            lines = stream.readlines()
        os.remove(path)

        # Plant the line after the file's opening comments
        at = next((index for index, text in enumerate(lines) if not text.startswith("#")), len(lines))
        with open(path, "w") as stream:
            stream.writelines(lines[:at] + [line] + lines[at:])
        print(f"planted path: {path}, line {at + 1}: {line.strip()}")


if __name__ == "__main__":
    main()
