import collections
import re
import sys

check_dir, sdc_dir, design = sys.argv[1:4]
corners = sys.argv[4:]
failures = []
lines = []

# A model may read a port at most this much better than the netlist it
# stands for, the setup margin that repair keeps at both levels before
# routing.
MODEL_OPTIMISM_PS = 10.0
# The arrival at the hand-off's reference register is written to 0.1 ps by
# the layout tool and read again here at the same register.
ARRIVAL_PS = 1.0
# The block's own constraints pick their reference register again in this
# timer, which may take another register next to the mean: the one whose
# arrival midway between early and late is nearest the mean. The two
# registers' midway arrivals, read here, may be this far apart (1.2 ps at SS
# on P22). Their early or late arrivals alone may lie further apart (2.03 ps
# early at FF on P33, H13). Counting from the plain mean put the two forms
# 23 ps or more apart.
REFERENCE_PS = 2.0
# Each offset between the two forms must equal the difference between the
# hand-off's written arrival and the own register's arrival read here, late
# for setup and early for hold, to the rounding of the written arrival and
# margin (0.05 ps each) and of the port slacks.
MATCH_PS = 0.15
# Offsets between the two forms of the constraints, which must be the same
# for every port of one clock, direction and check.
SPREAD_PS = 0.1
# The hand-off's inputs, and its outputs for hold, carry a margin over the
# block's own budgets, which is taken out of their offsets before the limits
# above apply.
CHECKS = {"late": "setup", "early": "hold"}


def read_ports(name):
    ports = {}
    try:
        with open(f"{check_dir}/{name}.ports") as listing:
            for line in listing:
                port, direction, setup, hold = line.split()
                ports[port] = (direction, setup, hold)
    except (OSError, ValueError) as error:
        failures.append(f"{name}: port slacks not read ({error})")
    return ports


def read_sdc(mode, corner):
    arrivals = {}
    margins = {}
    patterns = []
    with open(f"{sdc_dir}/{design}_{mode}_{corner}.sdc") as constraints:
        for line in constraints:
            found = re.match(r"set (\S+)_(late|early)_arrival (\S+)$", line.strip())
            if found:
                arrivals[(found.group(1), found.group(2))] = float(found.group(3))
            found = re.match(r"set (\S+)_(input)_(setup|hold)_margin (\S+)( ;#.*)?$", line.strip()) or \
                re.match(r"set (\S+)_(output)_(hold)_margin (\S+)$", line.strip())
            if found:
                margins[(found.group(1), found.group(2), found.group(3))] = float(found.group(4))
            found = re.match(r"set_(input|output)_delay -clock (\S+) .*\[get_ports (.*)\]$", line.strip())
            if found:
                names = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", found.group(3))]
                for name in names:
                    pattern = re.escape(name).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
                    patterns.append((re.compile(pattern + "$"), found.group(2)))
    return arrivals, margins, patterns


def clock(patterns, port):
    clocks = {name for pattern, name in patterns if pattern.match(port)}
    if len(clocks) > 1:
        failures.append(f"{port} has budgets on {sorted(clocks)}")
    return clocks.pop() if clocks else None


def timed(value):
    return value not in ("none", "constant", "clock")


def worst(ports, column):
    found = [(float(values[column]), port) for port, values in ports.items() if timed(values[column])]
    return min(found) if found else (None, None)


for corner in corners:
    for mode in ("func", "shift"):
        arrivals, margins, patterns = read_sdc(mode, corner)
        for (name, side) in sorted(arrivals):
            wanted = [("input", CHECKS[side])] + ([("output", "hold")] if side == "early" else [])
            for direction, check in wanted:
                if (name, direction, check) not in margins:
                    failures.append(f"{mode} {corner}: no {direction} {check} margin written for {name}")
                elif margins[(name, direction, check)] < 0:
                    failures.append(f"{mode} {corner}: {name} {direction} {check} margin is negative")
        for (name, direction, check), value in sorted(margins.items()):
            lines.append(f"{mode} {corner}: {name} {direction} {check} margin {value:.1f} ps written")

        # CLOCK ARRIVAL
        # The numbers written against the same register's arrival in this
        # timer, and the register that the block's own constraints take here.
        recomputed = {}
        try:
            with open(f"{check_dir}/hierref_{mode}_{corner}.txt") as summary:
                for line in summary:
                    found = re.match(r"arrival (\S+) (own|handoff) early (\S+) late (\S+) mean (\S+) at (\S+)$",
                                     line.strip())
                    if found:
                        name, owner, early, late, mean, pin = found.groups()
                        recomputed[(name, owner)] = (float(early), float(late), float(mean), pin)
        except OSError as error:
            failures.append(f"hierref_{mode}_{corner}: summary not read ({error})")
        if not arrivals:
            failures.append(f"{mode} {corner}: no reference arrival written")
        for (name, side), value in sorted(arrivals.items()):
            if (name, "handoff") not in recomputed:
                failures.append(f"{mode} {corner}: no arrival of {name} at the hand-off's reference register")
                continue
            early, late, mean, pin = recomputed[(name, "handoff")]
            again = late if side == "late" else early
            lines.append(f"{mode} {corner}: {name} {side} arrival {value:.1f} ps written, {again:.2f} ps at {pin}")
            if abs(value - again) > ARRIVAL_PS:
                failures.append(f"{mode} {corner}: {name} {side} arrival {value} written, {again} recomputed")
        for (name, owner), (early, late, mean, pin) in sorted(recomputed.items()):
            if owner == "own":
                lines.append(f"{mode} {corner}: {name} own constraints take {pin}, early {early:.2f} and "
                             f"late {late:.2f} ps, mean {mean:.2f} ps")

        # HAND-OFF AGAINST THE BLOCK'S OWN CONSTRAINTS
        # Both read on the block's netlist with the tiles' views. They differ
        # only in where each clock's budgets count from.
        reference = read_ports(f"hierref_{mode}_{corner}")
        handoff = read_ports(f"hier_{mode}_{corner}")
        if set(reference) != set(handoff):
            failures.append(f"{mode} {corner}: the two forms of the constraints see different ports")
        offsets = collections.defaultdict(list)
        for port in sorted(set(reference) & set(handoff)):
            direction = handoff[port][0]
            for column, check in ((1, "setup"), (2, "hold")):
                before, after = reference[port][column], handoff[port][column]
                if timed(before) != timed(after) or (not timed(before) and before != after):
                    failures.append(f"{mode} {corner}: {port} {check} reads {before} and {after}")
                    continue
                if timed(before):
                    name = clock(patterns, port) or "no clock"
                    margin = margins.get((name, direction, check), 0.0)
                    offsets[(name, direction, check)].append((float(after) - float(before) + margin, port))
        # A port without a clock budget must read the same in both forms.
        # The two reference registers: midway arrivals within REFERENCE_PS,
        # and the offsets each clock's ports must show. An input counts its
        # -max delay from the late arrival and its -min delay from the early
        # one, and an output its required times the other way round.
        expected = {}
        for name in sorted({name for (name, owner) in recomputed}):
            if (name, "own") not in recomputed or (name, "handoff") not in recomputed:
                failures.append(f"{mode} {corner}: {name} lacks the arrival at one of the two reference registers")
                continue
            own, handoff_ref = recomputed[(name, "own")], recomputed[(name, "handoff")]
            if (name, "late") not in arrivals or (name, "early") not in arrivals:
                failures.append(f"{mode} {corner}: {name} has no written arrival")
                continue
            late = arrivals[(name, "late")] - own[1]
            early = arrivals[(name, "early")] - own[0]
            midway = (handoff_ref[0] + handoff_ref[1]) / 2 - (own[0] + own[1]) / 2
            lines.append(f"{mode} {corner}: {name} hand-off written minus own reference register: late {late:+.2f}, "
                         f"early {early:+.2f}, midway {midway:+.2f} ps")
            if abs(midway) > REFERENCE_PS:
                failures.append(f"{mode} {corner}: {name} reference registers' midway arrivals {midway:+.2f} ps "
                                f"apart, more than {REFERENCE_PS} ps")
            expected[(name, "input", "setup")] = -late
            expected[(name, "input", "hold")] = early
            expected[(name, "output", "setup")] = late
            expected[(name, "output", "hold")] = -early
        for (name, direction, check), values in sorted(offsets.items()):
            low, high = min(values), max(values)
            taken = ", margin taken out" if (name, direction, check) in margins else ""
            lines.append(f"{mode} {corner}: {name} {direction}s, {check}: hand-off minus own{taken} {low[0]:+.2f} "
                         f"to {high[0]:+.2f} ps over {len(values)} ports")
            if name != "no clock":
                if (name, direction, check) not in expected:
                    failures.append(f"{mode} {corner}: no reference arrivals of {name} read for {direction} {check}")
                else:
                    want = expected[(name, direction, check)]
                    for value, port in (low, high):
                        if abs(value - want) > MATCH_PS:
                            failures.append(f"{mode} {corner}: {name} {direction} {check} offset {value:+.2f} ps at "
                                            f"{port}, where the reference registers' arrivals give {want:+.2f} ps")
            if high[0] - low[0] > SPREAD_PS:
                failures.append(f"{mode} {corner}: {name} {direction} {check} offsets spread from {low[0]:+.2f} "
                                f"({low[1]}) to {high[0]:+.2f} ({high[1]})")
            if name == "no clock" and max(abs(low[0]), abs(high[0])) > SPREAD_PS:
                failures.append(f"{mode} {corner}: {low[1]} {check} moved by {low[0]:+.2f} ps without a clock budget")

        if mode != "func":
            continue

        # NETLIST AGAINST MODEL
        flat = read_ports(f"flat_{mode}_{corner}")
        model = read_ports(f"model_{mode}_{corner}")
        hier = handoff
        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            failures.append(f"{corner}: netlist and model ports differ, e.g. {missing[:5]}")
        for name, ports in (("flat", flat), ("hier", hier), ("model", model)):
            for column, check in ((1, "setup"), (2, "hold")):
                slack, port = worst(ports, column)
                if slack is None:
                    failures.append(f"{corner}: {name} times no port for {check}")
                    continue
                lines.append(f"func {corner}: {name} worst port {check} {slack:+.2f} ps ({port})")
                if slack < 0:
                    failures.append(f"{corner}: {name} misses {check} by {-slack:.2f} ps at {port}")
        gaps = collections.defaultdict(list)
        for port in sorted(set(flat) & set(model)):
            for column, check in ((1, "setup"), (2, "hold")):
                netlist, abstract = flat[port][column], model[port][column]
                if timed(netlist) != timed(abstract):
                    failures.append(f"{corner}: {port} {check} reads {netlist} flat and {abstract} in the model")
                    continue
                if not timed(netlist):
                    continue
                kind = "budget" if clock(patterns, port) else "bound"
                gaps[(kind, check)].append((float(abstract) - float(netlist), port))
        # The resets are bounded by a maximum delay that ignores clock
        # latency, which no Liberty arc can carry, so their gap is reported
        # and not held to the limit.
        for (kind, check), values in sorted(gaps.items()):
            low, high = min(values), max(values)
            lines.append(f"func {corner}: model minus flat, {check}, ports with a {kind}: {low[0]:+.2f} ({low[1]}) "
                         f"to {high[0]:+.2f} ({high[1]}) over {len(values)} ports")
            if kind == "budget" and high[0] > MODEL_OPTIMISM_PS:
                failures.append(f"{corner}: the model reads {high[1]} {check} {high[0]:.2f} ps better than the netlist")

print("\n".join(lines))
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(f"{len(failures)} failures")
print("hand-off timing views agree")
