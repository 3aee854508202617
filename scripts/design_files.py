#!/usr/bin/env python3
import json
import os
import re
import sys


def reached(top):
    folder = os.path.dirname(top)
    files, pending = [], [top]
    while pending:
        path = pending.pop(0)
        if path in files:
            continue
        files.append(path)
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", text))):
            candidate = os.path.join(folder, word + ".v")
            if os.path.exists(candidate) and candidate not in files:
                pending.append(candidate)
    return files


def main():
    description, top = sys.argv[1], sys.argv[2]
    if not os.path.exists(description):
        if not os.path.exists(top):
            sys.exit(f"neither {description} nor {top} exists")
        print(" ".join(reached(top)))
        return
    with open(description) as handle:
        files = json.load(handle).get("files")
    if isinstance(files, dict):
        files = files.get("rtl") or files.get("verilog") or []
    rtl = [name for name in files or [] if name.endswith((".v", ".sv")) and name.startswith("rtl/")]
    if not rtl:
        sys.exit(f"{description}: no RTL files listed")
    print(" ".join(rtl))


if __name__ == "__main__":
    main()
