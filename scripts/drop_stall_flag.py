#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="RTL folder")
    parser.add_argument("target", help="folder for the edited copy")
    parser.add_argument("module_file", help="file, within the folder, of the flag")
    parser.add_argument("flag", help="wire of one requester's held-off flag")
    args = parser.parse_args()

    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target)
    path = os.path.join(args.target, args.module_file)
    text = open(path).read()

    # The flag's expression, over as many lines as it takes, becomes a constant 0, so the tile
    # never reports that requester and STALL_CYCLES undercounts.
    declaration = re.compile(rf"(\bwire\s+{re.escape(args.flag)}\s*=)([^;]*);")
    found = list(declaration.finditer(text))
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} declarations of {args.flag}, expected one")
    match = found[0]
    open(path, "w").write(text[:match.start()] + match.group(1) + " 1'b0;" + text[match.end():])
    print(f"{path}: {args.flag} tied to 0")


if __name__ == "__main__":
    main()
