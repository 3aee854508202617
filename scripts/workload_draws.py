#!/usr/bin/env python3
import argparse
import os
import re
import sys

REQUESTERS = ["held_read0", "held_read1", "held_lane_write", "held_load_write",
              "held_store", "held_permute_read", "held_permute_write"]
SHORT = ["rd0", "rd1", "ex_wr", "lsu_ld", "lsu_st", "pread", "pwrite"]
LIMIT = 2.0

SEED = re.compile(r"^workload seed (\d+): stream LMUL (\d+), pool((?: v\d+)+)$", re.M)
HOLDS = re.compile(r"^workload: ex_rd0, ex_rd1, ex_wr or lsu_ld of some tile held in (\d+) cycles "
                   r"of the counted window, STALL_CYCLES (\d+);", re.M)
COUNTERS = re.compile(r"^workload CYCLES (\d+) STALL_CYCLES (\d+) over (\d+) cycles$", re.M)
FIGURE = re.compile(r"^FIGURE bank_stall_pct (\d+\.\d+)$", re.M)
TOTAL = re.compile(r"^stall breakdown: (\d+) counted cycles, (\d+) with some requester held, "
                   r"STALL_CYCLES (\d+), CYCLES (\d+), (\d+) cycles with an unknown flag$", re.M)
ROW = re.compile(r"^stall breakdown (held_\w+) +any tile +(\d+) alone +(\d+) by tile((?: +\d+){8})$", re.M)
EXIT = re.compile(r"^draw exit (\d+)$", re.M)


def only(pattern, text, what):
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{len(found)} {what} lines, expected one")
    return found[0]


def read_draw(path, seed):
    if not os.path.isfile(path):
        raise ValueError("no log")
    text = open(path, errors="replace").read()

    # verdicts first, so that a crash is not reported as a parse fault
    status = only(EXIT, text, "exit status")
    if status != "0":
        raise ValueError(f"the simulation exited with {status}")
    if re.search(r"^BENCH FAIL", text, re.M):
        raise ValueError("BENCH FAIL")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ValueError("no BENCH PASS")

    logged_seed, lmul, pool = only(SEED, text, "workload seed")
    if int(logged_seed) != seed:
        raise ValueError(f"the log is of seed {logged_seed}")
    holds, holds_stalls = only(HOLDS, text, "lane and load hold")
    cycles, stalls, phase = only(COUNTERS, text, "workload CYCLES")
    figure = only(FIGURE, text, "FIGURE bank_stall_pct")
    window, total, total_stalls, total_cycles, unknown = only(TOTAL, text, "stall breakdown total")
    cycles, stalls = int(cycles), int(stalls)

    # the breakdown must account for exactly the register's count
    if int(holds_stalls) != stalls or int(total_stalls) != stalls or int(total_cycles) != cycles:
        raise ValueError("the workload lines disagree on STALL_CYCLES or CYCLES")
    if int(unknown) != 0:
        raise ValueError(f"a held-off flag was unknown in {unknown} counted cycles")
    if int(window) != cycles:
        raise ValueError(f"the breakdown counted {window} cycles, CYCLES reads {cycles}")
    if int(total) != stalls:
        raise ValueError(f"the breakdown counted {total} stall cycles, STALL_CYCLES reads {stalls}")
    if cycles == 0 or abs(100.0 * stalls / cycles - float(figure)) > 0.005 + 1e-9:
        raise ValueError(f"FIGURE bank_stall_pct {figure} is not STALL_CYCLES {stalls} over CYCLES {cycles}")

    rows = {}
    for name, any_tile, alone, by_tile in ROW.findall(text):
        if name in rows:
            raise ValueError(f"{name} reported twice")
        rows[name] = (int(any_tile), int(alone), [int(n) for n in by_tile.split()])
    missing = [name for name in REQUESTERS if name not in rows]
    if missing or len(rows) != len(REQUESTERS):
        raise ValueError(f"breakdown rows missing: {' '.join(missing) or 'unknown names'}")

    return {
        "seed": seed, "lmul": int(lmul), "pool": pool.strip(), "figure": float(figure),
        "exact": 100.0 * stalls / cycles, "stalls": stalls, "cycles": cycles, "holds": int(holds),
        "rows": rows,
    }


def table(draws, label):
    lines = [f"workload draws, {label}", ""]
    head = (f"{'seed':>4}  {'LMUL':>4}  {'pool':<16} {'pct':>5}  {'STALL':>5}  {'CYCLES':>6}  {'holds':>5}  "
            + "  ".join(f"{name:>6}" for name in SHORT))
    lines += [head, "-" * len(head)]
    for draw in draws:
        counts = "  ".join(f"{draw['rows'][name][0]:>6}" for name in REQUESTERS)
        lines.append(f"{draw['seed']:>4}  {draw['lmul']:>4}  {draw['pool']:<16} {draw['figure']:>5.2f}  "
                     f"{draw['stalls']:>5}  {draw['cycles']:>6}  {draw['holds']:>5}  {counts}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of seedN.log")
    parser.add_argument("--seeds", required=True, help="seeds, separated by spaces")
    parser.add_argument("--label", default="", help="run named in the table's title")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--limit", type=float, default=LIMIT,
                        help="bank_stall_pct that no draw may reach (the requirement's 2 percent)")
    args = parser.parse_args()

    seeds = [int(word) for word in args.seeds.split()]
    if not seeds or len(set(seeds)) != len(seeds):
        sys.exit("FAIL: no seeds, or a seed given twice")

    draws = []
    faults = []
    for seed in seeds:
        path = os.path.join(args.folder, f"seed{seed}.log")
        try:
            draws.append(read_draw(path, seed))
        except ValueError as fault:
            faults.append(f"FAIL: {path}: {fault}")

    lines = table(draws, args.label or args.folder)
    lines.append("")
    lines.append("Each requester column counts the stall cycles in which that requester was held in some tile.")
    lines.append("The holds column counts the cycles in which ex_rd0, ex_rd1, ex_wr or lsu_ld of some tile was "
                 "held, by the testbench's own port watch.")
    if faults:
        lines += [""] + faults
        lines.append(f"no summary: {len(faults)} of {len(seeds)} draws could not be read")
    else:
        worst = max(draws, key=lambda draw: draw["exact"])
        over = [draw for draw in draws if draw["exact"] >= args.limit]
        mean = sum(draw["exact"] for draw in draws) / len(draws)
        pooled = 100.0 * sum(draw["stalls"] for draw in draws) / sum(draw["cycles"] for draw in draws)
        lines.append("")
        lines.append(f"draws {len(draws)}, worst bank_stall_pct {worst['figure']:.2f} (seed {worst['seed']}), "
                     f"mean {mean:.2f}, all cycles pooled {pooled:.2f}")
        lines.append(f"at or over {args.limit:g}%: {len(over)} of {len(draws)} draws ({100.0 * len(over) / len(draws):.0f}%)"
                     + (f", seeds {' '.join(str(draw['seed']) for draw in over)}" if over else ""))
        lines.append("stall cycles by requester over all draws (alone in brackets): "
                     + ", ".join(f"{short} {sum(d['rows'][name][0] for d in draws)} "
                                 f"({sum(d['rows'][name][1] for d in draws)})"
                                 for short, name in zip(SHORT, REQUESTERS)))
        lines.append("")
        for draw in over:
            lines.append(f"FAIL: seed{draw['seed']}.log: bank_stall_pct {draw['figure']:.2f} "
                         f"at or over {args.limit:g}%")
            faults.append(draw["seed"])
        lines.append(f"PASS: every draw under {args.limit:g}%" if not over else
                     f"FAIL: {len(over)} of {len(draws)} draws at or over {args.limit:g}%")

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
