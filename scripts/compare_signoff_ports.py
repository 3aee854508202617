import collections
import re
import statistics
import sys

check_dir, sdc_dir, signoff_dir, design = sys.argv[1:5]
corners = sys.argv[5:]
failures = []
lines = []

# The block's Liberty models are written in func mode only, so shift is
# compared on the block's netlist with the tiles' models.
VIEWS = {"func": "model", "shift": "hier"}

# TOLERANCES
# A port's hand-off slack may differ from sign-off's by the model's own
# error against the netlist (at most 10 ps, held by the read-back) and by
# the extraction gap between the flow's parasitics and sign-off's, whose
# largest endpoint difference on P22 was 25.2 ps (run S12), so 35 ps.
PORT_PS = 35.0
# The median over the ports of one clock, direction and check leaves the
# scatter of single paths out and keeps what every port shares, which is
# where the budgets count from. The reference registers picked on the two
# parasitics and the model's own median error add a few ps, so 10 ps.
# Counting from the plain mean put the medians 23 ps or more away.
MEDIAN_PS = 10.0
# The inputs' budgets carry a margin for the clock port's driver, which
# sign-off times and the model cannot, and for the rest of their measured
# difference, so no input median may read better than sign-off. The
# outputs' hold budgets carry their measured difference, and neither may
# their hold medians.
INPUT_MEDIAN_PS = 0.0
OUTPUT_HOLD_MEDIAN_PS = 0.0

SIDES = {"setup": "max", "hold": "min"}


def timed(value):
    return value not in ("none", "constant", "clock")


def read_budgets(mode, corner):
    patterns = []
    try:
        with open(f"{sdc_dir}/{design}_{mode}_{corner}.sdc") as constraints:
            for line in constraints:
                found = re.match(r"set_(input|output)_delay -clock (\S+) .*\[get_ports (.*)\]$", line.strip())
                if found:
                    names = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", found.group(3))]
                    for name in names:
                        pattern = re.escape(name).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
                        patterns.append((re.compile(pattern + "$"), found.group(2)))
    except OSError as error:
        failures.append(f"{mode} {corner}: hand-off constraints not read ({error})")
    return patterns


def clock_of(patterns, port):
    clocks = {name for pattern, name in patterns if pattern.match(port)}
    return clocks.pop() if len(clocks) == 1 else None


def read_model(view, mode, corner):
    ports = {}
    try:
        with open(f"{check_dir}/{view}_{mode}_{corner}.ports") as listing:
            for line in listing:
                port, direction, setup, hold = line.split()
                ports[port] = (direction, {"setup": setup, "hold": hold})
    except (OSError, ValueError) as error:
        failures.append(f"{mode} {corner}: {view} port slacks not read ({error})")
    return ports


# Sign-off lists each port, and the worst path of each endpoint with its
# start. An input's slack is its worst path as a start, an output's its
# own endpoint's, in ps.
def read_signoff(mode, corner):
    path = f"{signoff_dir}/{mode}/{corner}/sta.tsv"
    ports = {}
    rows = []
    try:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif fields[0] == "slack":
                    try:
                        side, check, _, value, end, start = fields[1:]
                        rows.append((side, check, float(value) * 1000.0, end, start))
                    except ValueError:
                        failures.append(f"{mode} {corner}: sign-off line {number} not read: {line.strip()}")
    except OSError as error:
        failures.append(f"{mode} {corner}: sign-off section missing ({error})")
        return None, None
    kinds = collections.Counter(check for _, check, _, _, _ in rows)
    for kind in ("setup", "hold", "output setup", "output hold"):
        if not kinds[kind]:
            failures.append(f"{mode} {corner}: sign-off report has no {kind} slacks")
    if not ports:
        failures.append(f"{mode} {corner}: sign-off report lists no ports")
    slacks = collections.defaultdict(dict)
    for side, check, value, end, start in rows:
        port = end if check.startswith("output") else start
        if port not in ports:
            continue
        name = "setup" if side == "max" else "hold"
        slacks[port][name] = min(value, slacks[port].get(name, value))
    return ports, slacks


for corner in corners:
    for mode, view in VIEWS.items():
        patterns = read_budgets(mode, corner)
        model = read_model(view, mode, corner)
        ports, signoff = read_signoff(mode, corner)
        if ports is None or not model:
            continue

        # PORT LISTS
        for port in sorted(set(model) - set(ports)):
            failures.append(f"{mode} {corner}: port {port} is in the {view} view but not in sign-off's report")
        for port in sorted(set(ports) - set(model)):
            failures.append(f"{mode} {corner}: port {port} is in sign-off's report but not in the {view} view")

        # SLACKS
        differences = collections.defaultdict(list)
        unreported = collections.defaultdict(list)
        for port in sorted(set(model) & set(ports)):
            direction, values = model[port]
            for check in SIDES:
                ours, theirs = values[check], signoff[port].get(check)
                if not timed(ours):
                    if theirs is not None:
                        failures.append(f"{mode} {corner}: sign-off times {port} {check} ({theirs:+.2f} ps), "
                                        f"the {view} view reads {ours}")
                    continue
                if theirs is None:
                    unreported[check].append(port)
                    continue
                clock = clock_of(patterns, port)
                key = (clock or "no clock", direction, check)
                differences[key].append((float(ours) - theirs, port))

        for (clock, direction, check), values in sorted(differences.items()):
            low, high = min(values), max(values)
            median = statistics.median(value for value, _ in values)
            lines.append(f"{mode} {corner}: {view} minus sign-off, {clock} {direction}s, {check}: median "
                         f"{median:+.2f}, {low[0]:+.2f} ({low[1]}) to {high[0]:+.2f} ({high[1]}) over "
                         f"{len(values)} ports")
            # The resets are bounded by a maximum delay that ignores clock
            # latency, which the model cannot carry, so they are reported only.
            if clock == "no clock" and view == "model":
                continue
            if abs(median) > MEDIAN_PS:
                failures.append(f"{mode} {corner}: {clock} {direction} {check} median {median:+.2f} ps "
                                f"against sign-off, more than {MEDIAN_PS} ps")
            if direction == "input" and clock != "no clock" and median > INPUT_MEDIAN_PS:
                failures.append(f"{mode} {corner}: {clock} input {check} median {median:+.2f} ps reads better "
                                f"than sign-off")
            if direction == "output" and check == "hold" and clock != "no clock" and median > OUTPUT_HOLD_MEDIAN_PS:
                failures.append(f"{mode} {corner}: {clock} output hold median {median:+.2f} ps reads better "
                                f"than sign-off")
            for value, port in values:
                if abs(value) > PORT_PS:
                    failures.append(f"{mode} {corner}: {port} {check} reads {value:+.2f} ps against sign-off, "
                                    f"more than {PORT_PS} ps")
        # Sign-off keeps one path an endpoint, so an input whose endpoints
        # all have a worse start has no slack of its own there.
        for check, names in sorted(unreported.items()):
            lines.append(f"{mode} {corner}: {len(names)} ports timed for {check} here have no path of their "
                         f"own in sign-off's report: {' '.join(names)}")
        if not differences:
            failures.append(f"{mode} {corner}: no port compared")

print("\n".join(lines))
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(f"{len(failures)} failures")
print("hand-off port slacks agree with sign-off")
