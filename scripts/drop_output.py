#!/usr/bin/env python3
import re
import sys


def main():
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{path}: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{path}: no output declaration of {port}")
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
