#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(4))}
        flops.append((match, pins))
    driver = {pins["QN"]: (match, pins) for match, pins in flops if pins.get("QN")}

    # Take the first scan flop that is fed straight from another one and
    # feed it from that one's own scan input instead, so that the chain
    # skips one flop and is one shorter.
    for match, pins in flops:
        previous = driver.get(pins.get("SI"))
        if previous is None or not previous[1].get("SI"):
            continue
        body = match.group(4)
        old = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)
        new_body = body[:old.start()] + f".SI({previous[1]['SI']})" + body[old.end():]
        text = text[:match.start(4)] + new_body + text[match.end(4):]
        open(target, "w").write(text)
        print(f"{match.group(3)}.SI now on {previous[1]['SI']}, bypassing {previous[0].group(3)}")
        return
    sys.exit(f"{source}: no scan flop fed straight from another one")


if __name__ == "__main__":
    main()
