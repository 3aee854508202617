import re
import sys

# Copies a block's LEF with every obstruction clipped to the block's outline.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"{source}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))


def clip(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    x1, y1 = max(x1, 0.0), max(y1, 0.0)
    x2, y2 = min(x2, width), min(y2, height)
    return f"{match.group(1)}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


head, separator, rest = text.partition("\n  OBS\n")
if not separator:
    sys.exit(f"{source}: no obstructions")
body, end, tail = rest.partition("\n  END\n")
clipped, count = re.subn(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", clip, body, flags=re.M)
open(target, "w").write(head + separator + clipped + end + tail)
print(f"{target}: {count} obstruction rectangles clipped to {width:g} x {height:g} um")
