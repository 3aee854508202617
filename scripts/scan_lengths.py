#!/usr/bin/env python3
import argparse
import re
import sys

STITCH = re.compile(r"^scan chain (\d+)(?: \(\w+\))?: (\d+) flops$", re.M)


def stitched(log):
    chains = {}
    for number, length in STITCH.findall(open(log).read()):
        if int(number) in chains:
            sys.exit(f"{log}: chain {number} reported twice")
        chains[int(number)] = int(length)
    if not chains or sorted(chains) != list(range(min(chains), min(chains) + len(chains))):
        sys.exit(f"{log}: no complete list of chains in the scan stitch's report")
    return chains


def scan_flops(netlist):
    return len(re.findall(r"^\s*SDF\w+\s+\S+\s*\(", open(netlist).read(), re.M))


def port_width(netlist, name):
    match = re.search(rf"^\s*input\s+\[(\d+):0\]\s+{name}\s*;", open(netlist).read(), re.M)
    if not match:
        sys.exit(f"{netlist}: no port {name}")
    return int(match.group(1)) + 1


def hold_to_netlist(chains, netlist, what):
    listed = sum(chains.values())
    flops = scan_flops(netlist)
    print(f"{what}: {len(chains)} chains of {min(chains.values())} to {max(chains.values())} flops, "
          f"{listed} in all, {flops} scan flops in {netlist}")
    if listed != flops:
        sys.exit(f"{what}: the stitch's report lists {listed} flops, the netlist has {flops}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-log", required=True, help="layout log of the tile's scan stitch")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-log", help="layout log of the top's scan stitch")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-master", default="vperm_tile")
    parser.add_argument("output")
    args = parser.parse_args()

    tile = stitched(args.tile_log)
    hold_to_netlist(tile, args.tile_netlist, "tile")
    if port_width(args.tile_netlist, "scan_in_i") != len(tile):
        sys.exit("the tile's scan_in_i and its stitched chains differ in number")
    lengths = [tile[chain] for chain in sorted(tile)]

    # A block chain below the top's own passes straight through one chain
    # of one tile, bit 7t+k to chain k of tile t.
    if args.top_log:
        top = stitched(args.top_log)
        hold_to_netlist(top, args.top_netlist, "top")
        text = open(args.top_netlist).read()
        tiles = len(re.findall(rf"^\s*{args.tile_master}\s+\S+\s*\(", text, re.M))
        first = tiles * len(tile)
        width = port_width(args.top_netlist, "scan_in_i")
        if min(top) != first or max(top) != width - 1:
            sys.exit(f"top chains {min(top)} to {max(top)} do not follow {tiles} tiles' {first} bits up to {width - 1}")
        lengths = lengths * tiles + [top[chain] for chain in sorted(top)]

    with open(args.output, "w") as out:
        out.write(f"// Written by scripts/scan_lengths.py from {args.tile_log}"
                  f"{' and ' + args.top_log if args.top_log else ''}.\n")
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
    print(f"{args.output}: {len(lengths)} chains")


if __name__ == "__main__":
    main()
