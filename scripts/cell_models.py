#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="the kit's RVT cell models")
    parser.add_argument("output")
    parser.add_argument("tags", nargs="+", help="threshold suffixes of the netlist's cells (R, L, SL)")
    parser.add_argument("--flop-delay", default="0.1", help="ns from a flop's clock edge to its output")
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"no cell models in {args.model_dir}")

    # The models carry no delays once their specify blocks are off. A flop
    # output then changes in the same time step as the clock edge, and a
    # flop whose clock passes more buffers or a clock gate would take its
    # neighbour's new value. The flops' outputs are therefore delayed a
    # little, far less than any clock period the testbenches use.
    module = re.compile(r"^(\s*module\s+(\w+).*?^\s*endmodule)", re.M | re.S)
    output = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,")

    def delay_flops(match):
        text, name = match.group(1), match.group(2)
        if re.match(r"(DFF|SDF)", name):
            text, count = output.subn(rf"buf #({args.flop_delay}) (\1,", text)
            if count != 1:
                sys.exit(f"{name}: {count} output buffers, expected one")
        return text

    # The kit ships models for RVT only, and the cells of the other
    # flavours have the same function, so each flavour gets a renamed copy.
    # The shared primitives are guarded by defines and are compiled once.
    suffix = re.compile(r"_ASAP7_75t_R\b")
    modules = 0
    with open(args.output, "w") as out:
        for tag in args.tags:
            for path in files:
                text = module.sub(delay_flops, open(path).read())
                if tag != "R":
                    text = suffix.sub(f"_ASAP7_75t_{tag}", text)
                modules += len(module.findall(text))
                out.write(text)
                out.write("\n")
    print(f"{args.output}: {modules} cell models for {' '.join(args.tags)}, flop outputs delayed {args.flop_delay} ns")


if __name__ == "__main__":
    main()
