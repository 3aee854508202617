import argparse
import hashlib
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("folder")
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

# COPIES
names = [os.path.basename(source) for source in arguments.sources]
if len(set(names)) != len(names):
    raise SystemExit("two views share a file name")
os.makedirs(arguments.folder, exist_ok=True)
rows = []
for source, name in zip(arguments.sources, names):
    target = os.path.join(arguments.folder, name)
    shutil.copyfile(source, target)
    digest = hashlib.sha256()
    with open(target, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    rows.append((name, os.path.getsize(target), digest.hexdigest(), os.path.normpath(source)))

# MANIFEST
width = max(len(name) for name in names)
lines = [
    "# Written by scripts/collect_handoff.py (make handoff).",
    f"commit  {arguments.commit}",
    f"run     {arguments.run}",
    "",
    f"{'file':{width}}  {'bytes':>11}  {'sha256':64}  copied from",
]
lines += [f"{name:{width}}  {size:11d}  {digest}  {source}" for name, size, digest, source in rows]
with open(os.path.join(arguments.folder, "MANIFEST"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print("\n".join(lines))
