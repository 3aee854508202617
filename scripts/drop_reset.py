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
    parser.add_argument("module_file", help="file, within the folder, of the register")
    parser.add_argument("register")
    args = parser.parse_args()

    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target)
    path = os.path.join(args.target, args.module_file)
    text = open(path).read()

    # The register's assignment in the reset branch is the first one after
    # the reset test. Only that line goes, so the register keeps its clock
    # and its next state, and starts unknown.
    branch = re.compile(r"if\s*\(\s*(?:~|!)\s*rst_ni\s*\)\s*begin(.*?)end\s+else", re.S)
    assignment = re.compile(rf"^[ \t]*{re.escape(args.register)}\s*<=[^;]*;[ \t]*\n", re.M)
    found = []
    for block in branch.finditer(text):
        for line in assignment.finditer(block.group(1)):
            found.append((block.start(1) + line.start(), block.start(1) + line.end(), line.group(0).strip()))
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} reset assignments of {args.register}, expected one")
    start, end, line = found[0]
    open(path, "w").write(text[:start] + text[end:])
    print(f"{path}: removed '{line}' from the reset branch")


if __name__ == "__main__":
    main()
