#!/usr/bin/env python3
"""Scan chains of a flat netlist: trace them, break one on purpose, judge a shift.

We trace each chain from scan_in[k] through SI and QN pins (and any buffers
or inverters between them) to scan_out[k], and find each flop's clock port.
The result is compared with the flow's chain list and written as JSON for the
testbench and the final comparison with the simulated shift.
"""

import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)

OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    raise SystemExit(f"scan_chains: {message}")


# Netlist reading

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"cannot parse netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        fail(f"cannot parse netlist near: {text[position:position + 60]!r}")


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule":
            if statement:
                fail("statement without ';' before endmodule")
            continue
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        fail("netlist ends inside a statement")


def signal(items, index):
    """One net reference (name, bit select or constant) starting at items[index]."""
    kind, value = items[index]
    if kind == "number":
        return f"const:{value}", index + 1
    if kind not in ("name", "escaped"):
        fail(f"unexpected {value!r} in a connection")
    index += 1
    if index < len(items) and items[index][1] == "[":
        select = []
        index += 1
        while items[index][1] != "]":
            select.append(items[index][1])
            index += 1
        value += "[" + "".join(select) + "]"
        index += 1
    return value, index


def expression(items):
    """A connection: one net, or a concatenation as a list of nets."""
    if not items:
        return None
    if items[0][1] == "{":
        nets = []
        index = 1
        while items[index][1] != "}":
            if items[index][1] == ",":
                index += 1
                continue
            net, index = signal(items, index)
            nets.append(net)
        return nets
    net, index = signal(items, 0)
    if index != len(items):
        fail(f"unsupported connection {' '.join(value for _, value in items)}")
    return net


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.module = None
        for statement in statements(path.read_text()):
            self.add(statement)
        if self.module is None:
            fail(f"no module in {path}")

    def add(self, items):
        head = items[0][1]
        if head == "module":
            if self.module is not None:
                fail("more than one module in the netlist")
            self.module = items[1][1]
        elif head in ("input", "output", "inout"):
            width = None
            names = [value for kind, value in items[1:] if kind in ("name", "escaped")]
            values = [value for _, value in items[1:]]
            if values and values[0] == "[":
                msb, lsb = int(values[1]), int(values[3])
                width = (msb, lsb)
            for name in names:
                self.ports[name] = (head, width)
        elif head in ("wire", "supply0", "supply1"):
            pass
        elif head == "assign":
            equal = [value for _, value in items].index("=")
            left = expression(items[1:equal])
            right = expression(items[equal + 1:])
            if isinstance(left, list) or isinstance(right, list):
                fail("assign of a concatenation is not supported")
            self.aliases.setdefault(right, []).append(left)
            self.aliases.setdefault(left, []).append(right)
        else:
            self.add_instance(items)

    def add_instance(self, items):
        master = items[0][1]
        name = items[1][1]
        if items[2][1] != "(":
            fail(f"unexpected statement starting {master} {name}")
        pins = {}
        index = 3
        while index < len(items) - 1:
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != ".":
                fail(f"positional connection on {name}")
            pin = items[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while True:
                value = items[end][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression(items[start:end])
            index = end + 1
        self.instances[name] = (master, pins)


# Tracing

class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in outputs:
                fail(f"no model for cell {master} ({name})")
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for bit in nets:
                    if bit is None:
                        continue
                    if pin in outputs[master]:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def same(self, net):
        """Every name joined to net through assign statements."""
        found = {net}
        todo = [net]
        while todo:
            for other in self.netlist.aliases.get(todo.pop(), []):
                if other not in found:
                    found.add(other)
                    todo.append(other)
        return found

    def forward(self, net):
        """SI pins and scan_out bits reached from net through buffers and inverters."""
        reached = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, parity = todo.pop()
            for alias in self.same(current):
                if alias in seen:
                    continue
                seen.add(alias)
                if re.fullmatch(r"scan_out\[\d+\]", alias):
                    reached.append(("port", alias, parity))
                for name, pin in self.loads.get(alias, []):
                    master = self.netlist.instances[name][0]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        reached.append(("flop", name, parity))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        step = 1 if INVERTER.match(master) else 0
                        todo.append((self.netlist.instances[name][1]["Y"], parity ^ step))
        return reached

    def clock_port(self, net, depth=0):
        """Input port that drives a clock net, through buffers, inverters and clock gates."""
        for alias in self.same(net):
            if self.netlist.ports.get(alias.split("[")[0], (None,))[0] == "input":
                return alias
        if depth > 64:
            return None
        for alias in self.same(net):
            if alias in self.driver:
                name, _ = self.driver[alias]
                master, pins = self.netlist.instances[name]
                if BUFFER.match(master) or INVERTER.match(master):
                    return self.clock_port(pins["A"], depth + 1)
                if CLOCK_GATE.match(master):
                    return self.clock_port(pins["CLK"], depth + 1)
                return None
        return None

    def chain(self, index):
        flops = []
        clocks = []
        problems = []
        parity = 0
        net = f"scan_in[{index}]"
        on_chain = set()
        while True:
            reached = self.forward(net)
            if not reached:
                problems.append(f"breaks after {len(flops)} flops: {net} drives no SI and no scan_out")
                break
            if len(reached) > 1:
                places = ", ".join(name for _, name, _ in reached[:4])
                problems.append(f"forks after {len(flops)} flops: {net} reaches {places}")
                break
            kind, name, step = reached[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"ends at {name}")
                break
            if name in on_chain:
                problems.append(f"loops back to {name}")
                break
            on_chain.add(name)
            flops.append(name)
            pins = self.netlist.instances[name][1]
            clocks.append(self.clock_port(pins["CLK"]) or "unknown")
            net = pins.get("QN")
            if net is None:
                problems.append(f"{name} has no QN connection")
                break
            parity ^= 1
        return flops, clocks, parity, problems


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        for match in MODULE.finditer(path.read_text()):
            pins = set()
            for declared in OUTPUT.findall(match.group(2)):
                pins |= {pin.strip() for pin in declared.split(",")}
            outputs[match.group(1)] = pins
    if not outputs:
        fail("no cell models read")
    return outputs


def read_list(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line {line!r}")
        chain, position, name, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            fail(f"{path}:{number}: position {position} out of order")
        entries.append((name.replace("\\", ""), clock))
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def trace(args):
    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, read_outputs(args.models))
    listed = read_list(args.list)
    direction, width = netlist.ports.get("scan_in", (None, None))
    if direction != "input" or width is None or width[1] != 0:
        fail("netlist has no scan_in[N:0] input")
    count = width[0] + 1
    if netlist.ports.get("scan_out", (None, None))[1] != width:
        fail("scan_out does not match scan_in in width")

    chains = []
    traced = set()
    for index in range(count):
        flops, clocks, parity, problems = tracer.chain(index)
        traced |= set(flops)
        domains = sorted(set(clocks))
        if len(domains) != 1:
            problems.append("clock domains " + ", ".join(domains or ["none"]))
        else:
            if domains[0] == "unknown":
                problems.append("clock port not found")
        entries = listed.get(index, [])
        names = [name for name, _ in entries]
        if names != flops:
            differ = next((p for p, (a, b) in enumerate(zip(names, flops)) if a != b),
                          min(len(names), len(flops)))
            problems.append(f"differs from the flow's list at position {differ} "
                            f"(list {len(names)} flops, netlist {len(flops)})")
        listed_clocks = sorted({clock for _, clock in entries})
        if domains and listed_clocks and listed_clocks != domains:
            problems.append(f"list gives clock {', '.join(listed_clocks)}")
        chains.append({
            "chain": index,
            "length": len(flops),
            "parity": parity,
            "clock": domains[0] if len(domains) == 1 else "mixed",
            "problems": problems,
        })

    extra = sorted(set(listed) - set(range(count)))
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    loose = sorted(scan_flops - traced)
    result = {
        "netlist": str(args.netlist),
        "chains": chains,
        "scan_flops": len(scan_flops),
        "loose_flops": loose,
        "extra_listed_chains": extra,
    }
    args.output.write_text(json.dumps(result, indent=1))
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(traced)} on {count} chains, "
          f"{len(loose)} on no chain")


# Deliberate faults for the bad cases

def edit(args):
    text = args.netlist.read_text()
    listed = read_list(args.list)
    lines = [line.split() for line in args.case.read_text().splitlines()
             if line.strip() and not line.startswith(("#", "expect "))]
    if len(lines) != 1 or lines[0][0] not in ("cut", "swap", "enable"):
        fail(f"{args.case}: expected one line 'cut|enable CHAIN POSITION' or 'swap C1 P1 C2 P2'")
    action, *numbers = lines[0]
    numbers = [int(number) for number in numbers]

    def instance(chain, position):
        name = listed[chain][position][0]
        pattern = re.compile(r"^ \w+ \\?" + re.escape(name) + r" +\(.*?\);", re.S | re.M)
        found = pattern.search(text)
        if not found:
            fail(f"instance {name} not found in {args.netlist}")
        return found

    def connection(found, pin):
        pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
        match = pattern.search(found.group(0))
        if not match:
            fail(f"no {pin} connection in {found.group(0)[:80]!r}")
        return match

    if action in ("cut", "enable"):
        pin = "SI" if action == "cut" else "SE"
        found = instance(*numbers)
        match = connection(found, pin)
        start = found.start() + match.start(1)
        text = text[:start] + "1'b0" + text[found.start() + match.end(1):]
        print(f"scan_chains: {pin} of chain {numbers[0]} flop {numbers[1]} tied low")
    else:
        first = instance(numbers[0], numbers[1])
        second = instance(numbers[2], numbers[3])
        first_si = connection(first, "SI")
        second_si = connection(second, "SI")
        edits = sorted([
            (first.start() + first_si.start(1), first.start() + first_si.end(1), second_si.group(1)),
            (second.start() + second_si.start(1), second.start() + second_si.end(1), first_si.group(1)),
        ], reverse=True)
        for start, end, value in edits:
            text = text[:start] + value + text[end:]
        print(f"scan_chains: SI of chain {numbers[0]} flop {numbers[1]} and "
              f"chain {numbers[2]} flop {numbers[3]} swapped")
    args.output.write_text(text)


# Simulated shift against the trace

def observed_delay(inputs, outputs):
    """Delay and inversion that explain the whole trace, if any."""
    cycles = len(inputs)
    for delay in range(1, cycles - 32):
        for parity in (0, 1):
            if all(outputs[cycle] == str(int(inputs[cycle - delay + 1]) ^ parity)
                   for cycle in range(delay - 1, cycles)):
                return delay, parity
    return None


def compare(args):
    traced = json.loads(args.trace.read_text())
    rows = []
    for number, line in enumerate(args.simulation.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "shift":
            fail(f"{args.simulation}:{number}: unparsed line {line!r}")
        rows.append((fields[1], fields[2]))
    if not rows:
        fail(f"{args.simulation} holds no cycles")
    count = len(traced["chains"])
    if any(len(scan_in) != count or len(scan_out) != count for scan_in, scan_out in rows):
        fail(f"{args.simulation}: expected {count} bits a cycle")

    passed = True
    for chain in traced["chains"]:
        index = chain["chain"]
        bit = count - 1 - index
        inputs = [scan_in[bit] for scan_in, _ in rows]
        outputs = [scan_out[bit] for _, scan_out in rows]
        length = chain["length"]
        parity = chain["parity"]
        problems = list(chain["problems"])
        if any(value not in "01" for value in inputs):
            fail(f"scan_in[{index}] is not driven to 0 or 1")

        if not problems:
            if length + 32 > len(rows):
                problems.append(f"simulation of {len(rows)} cycles too short")
            else:
                wrong = [cycle for cycle in range(length - 1, len(rows))
                         if outputs[cycle] != str(int(inputs[cycle - length + 1]) ^ parity)]
                if wrong:
                    seen = observed_delay(inputs, outputs)
                    shown = (f"shift shows {seen[0]} stages, {'inverting' if seen[1] else 'not inverting'}"
                             if seen else f"shift mismatch in {len(wrong)} cycles, first at cycle {wrong[0]}")
                    problems.append(shown)
        state = "FAIL" if problems else "pass"
        passed &= not problems
        print(f"chain {index:2d}: {length:4d} flops  {chain['clock']:7s} "
              f"{'inverting' if parity else 'not inverting':14s} {state}"
              + ("  " + "; ".join(problems) if problems else ""))

    if traced["loose_flops"]:
        passed = False
        print(f"{len(traced['loose_flops'])} scan flops on no chain, first {traced['loose_flops'][0]}")
    if traced["extra_listed_chains"]:
        passed = False
        print(f"the flow's list names chains {traced['extra_listed_chains']} that have no port")
    lengths = [chain["length"] for chain in traced["chains"]]
    print(f"{traced['scan_flops']} scan flops, chains of {min(lengths)} to {max(lengths)}, "
          f"{len(rows)} shift cycles simulated")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist", type=pathlib.Path)
    command.add_argument("list", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.add_argument("models", type=pathlib.Path, nargs="+")
    command.set_defaults(run=trace)

    command = commands.add_parser("edit")
    command.add_argument("netlist", type=pathlib.Path)
    command.add_argument("list", type=pathlib.Path)
    command.add_argument("case", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=edit)

    command = commands.add_parser("compare")
    command.add_argument("trace", type=pathlib.Path)
    command.add_argument("simulation", type=pathlib.Path)
    command.set_defaults(run=compare)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
