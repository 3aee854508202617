#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict, deque

# LIBERTY
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
STATE = re.compile(r'\b(ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\s*:')
CLOCKED = re.compile(r'\b(?:clocked_on|enable)\s*:\s*"([^"]*)"')
ASYNC = re.compile(r'\b(?:clear|preset)\s*:\s*"([^"]*)"')
CLOCK_PIN = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{[^{}]*?\bclock(?:_gate_clock_pin)?\s*:\s*true', re.S)
NAMES = re.compile(r"[A-Za-z_]\w*")

# Scan pins go by the kit's names: SI and SE on the scan flops, and SE on
# the clock gates, where it is the test enable.
SCAN_PINS = {"SI", "SE"}


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.inputs = []
        self.outputs = []
        for match in PIN.finditer(text):
            direction = DIRECTION.search(text, match.end())
            kind = direction.group(1) if direction else ""
            if kind == "input":
                self.inputs.append(match.group(1))
            elif kind == "output":
                self.outputs.append(match.group(1))
        self.sequential = bool(STATE.search(text))
        self.clocks = set(CLOCK_PIN.findall(text))
        for expression in CLOCKED.findall(text):
            self.clocks.update(NAMES.findall(expression))
        self.asynchronous = set()
        for expression in ASYNC.findall(text):
            self.asynchronous.update(NAMES.findall(expression))
        self.asynchronous &= set(self.inputs)
        self.clocks &= set(self.inputs)
        self.data = [pin for pin in self.inputs
                     if pin not in self.clocks and pin not in self.asynchronous and pin not in SCAN_PINS]
        self.passes = not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = Cell(match.group(1), text[match.end():end])
    return cells


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def split_top(text, separator):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        result = []
        for part in split_top(expression[1:-1], ","):
            result.extend(bits(part))
        return result
    return [expression] if expression else []


def connections(body):
    pins = {}
    for item in split_top(body, ","):
        match = re.match(r"\.\s*([\w$]+)\s*\((.*)\)\s*$", item, re.S)
        if match:
            pins[match.group(1)] = bits(match.group(2))
    return pins


def net_name(expression):
    expression = expression.strip()
    return expression[1:].strip() if expression.startswith("\\") else expression


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"^\s*module\s+([\w$]+)\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            sys.exit(f"{path}: no module")
        self.name = module.group(1)
        body = module.group(2)
        self.inputs = {}
        for direction, high, low, name in PORT.findall(body):
            name = net_name(name)
            if direction == "input":
                self.inputs[name] = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]

        self.instances = {}
        self.loads = defaultdict(list)       # net: (instance, pin)
        self.driver = {}                     # net: (instance, pin)
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), net_name(match.group(2))
            pins = connections(match.group(3))
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, nets in pins.items():
                for expression in nets:
                    net = net_name(expression)
                    if cell is not None and pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"{path}: assign statements are not read by this check")

    def tied(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return constant.group(1)
        driver = self.driver.get(net)
        if driver:
            master = self.instances[driver[0]][0]
            if master.startswith("TIEHI"):
                return "1"
            if master.startswith("TIELO"):
                return "0"
        return None


def output_nets(netlist, instance, cell):
    pins = netlist.instances[instance][1]
    return [net_name(net) for pin in cell.outputs for net in pins.get(pin, [])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset-ports", nargs="+", required=True, help="asynchronously asserted reset inputs")
    parser.add_argument("--test-ports", nargs="*", default=[], help="inputs that may join a reset ahead of its first stage")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    failures = []

    # SOURCES
    # The reset ports themselves, and the output of every flop whose clear
    # or preset is wired to a signal rather than tied to a constant.
    sources = {}
    for port in args.reset_ports:
        if port not in netlist.inputs:
            failures.append(f"no input port {port}")
            continue
        for net in netlist.inputs[port]:
            sources[net] = f"port {port}"
    synchronizer_flops = set()
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.asynchronous:
            continue
        live = [pin for pin in cell.asynchronous
                if pins.get(pin) and netlist.tied(net_name(pins[pin][0])) is None]
        if not live:
            continue
        synchronizer_flops.add(name)
        for net in output_nets(netlist, name, cell):
            sources[net] = f"{name} (asynchronous {'/'.join(sorted(live))})"
    if not sources:
        failures.append("no asynchronously asserted reset found")

    # FAN-OUT OF EVERY SOURCE
    # Through combinational cells to the first sequential pin, block pin or
    # output port. A flop data pin reached here samples the reset.
    samplers = defaultdict(set)
    for net, source in sources.items():
        pending = deque([net])
        seen = {net}
        while pending:
            current = pending.popleft()
            for instance, pin in netlist.loads.get(current, []):
                master = netlist.instances[instance][0]
                cell = cells.get(master)
                if cell is None:
                    failures.append(f"{source} enters block {instance} ({master}) at {pin}")
                elif cell.sequential:
                    if pin in cell.clocks:
                        failures.append(f"{source} reaches the clock pin {instance}/{pin}")
                    elif pin in cell.data and instance not in synchronizer_flops:
                        samplers[instance].add(source)
                else:
                    for output in output_nets(netlist, instance, cell):
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)

    # FIRST STAGES
    # A flop that samples a reset passes only as the first added stage: its
    # data comes from resets, test ports and constants alone, and its output
    # reaches, through buffers and inverters only, nothing but data or scan
    # inputs of flops whose clear is tied off or missing, the second stage.
    allowed_ports = {net for port in args.test_ports for net in netlist.inputs.get(port, [])}
    first_stages = 0
    for flop in sorted(samplers):
        master, pins = netlist.instances[flop]
        cell = cells[master]
        reasons = []

        pending = deque(net_name(net) for pin in cell.data for net in pins.get(pin, []))
        seen = set(pending)
        while pending and not reasons:
            current = pending.popleft()
            if current in sources or current in allowed_ports or netlist.tied(current) is not None:
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                reasons.append(f"its data also comes from {current}")
                break
            driver_cell = cells[netlist.instances[driver[0]][0]]
            if driver_cell.sequential:
                reasons.append(f"its data also comes from the flop {driver[0]}")
                break
            driver_pins = netlist.instances[driver[0]][1]
            for pin in driver_cell.inputs:
                for net in driver_pins.get(pin, []):
                    net = net_name(net)
                    if net not in seen:
                        seen.add(net)
                        pending.append(net)

        pending = deque(output_nets(netlist, flop, cell))
        seen = set(pending)
        second = []
        while pending and not reasons:
            current = pending.popleft()
            for instance, pin in netlist.loads.get(current, []):
                load_master = netlist.instances[instance][0]
                load = cells.get(load_master)
                if load is not None and load.passes:
                    for output in output_nets(netlist, instance, load):
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)
                elif load is not None and load.sequential and instance not in synchronizer_flops and pin in load.data + ["SI"]:
                    if pin != "SI":
                        second.append(instance)
                else:
                    reasons.append(f"its output drives {instance}/{pin} ({load_master})")
                    break
        if not reasons and not second:
            reasons.append("its output reaches no second flop")

        source = ", ".join(sorted(samplers[flop]))
        if reasons:
            failures.append(f"{flop} samples {source}, but is no first stage: {reasons[0]}")
        else:
            first_stages += 1
            print(f"first stage {flop} samples {source} and feeds {', '.join(sorted(second))}")

    print(f"reset structure of {netlist.name}: {len(sources)} asynchronous reset nets, "
          f"{len(synchronizer_flops)} synchronizer flops, {len(samplers)} flops sample them, "
          f"{first_stages} of those are first stages")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"check_reset_structure: {len(failures)} failures")
    print("check_reset_structure: pass")


if __name__ == "__main__":
    main()
