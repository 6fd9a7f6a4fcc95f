#!/usr/bin/env python3
"""Scan chain tracer and judge"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)"
)

# Cycles driven beyond the longest chain, and the least overlap that counts as a match
MARGIN = 256
OVERLAP = 64


class NetlistError(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def shown(net):
    return net[1:] if net.startswith("\\") else net


def text_form(net):
    return net + " " if net.startswith("\\") else net


class Netlist:
    """One flat module written by write_verilog"""

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.widths = {}
        self.buses = set()
        self.instances = {}
        self.alias = {}
        self.parse(self.path.read_text())
        self.index()

    # Split the text into tokens, with escaped names kept whole
    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        for match in TOKEN.finditer(text):
            escaped, name, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", "\\" + escaped)
            elif name is not None:
                yield ("name", name)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("symbol", symbol)

    def parse(self, text):
        self.stream = list(self.tokens(text))
        self.position = 0
        modules = 0
        while self.position < len(self.stream):
            kind, value = self.next()
            if (kind, value) != ("name", "module"):
                raise NetlistError(f"expected a module, found {value}")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module, a flat netlist is expected")
            self.module = self.next()[1]
            self.skip_to(";")
            self.body()
        if modules == 0:
            raise NetlistError("no module in the netlist")
        del self.stream

    def next(self):
        if self.position >= len(self.stream):
            raise NetlistError("unexpected end of the netlist")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def expect(self, symbol):
        kind, value = self.next()
        if value != symbol:
            raise NetlistError(f"expected '{symbol}', found '{value}'")

    def skip_to(self, symbol):
        while self.next()[1] != symbol:
            pass

    def body(self):
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError("assign with unequal widths")
                for target, source in zip(left, right):
                    self.join(target, source)
            elif kind == "name":
                self.instance(value)
            else:
                raise NetlistError(f"unexpected '{value}'")

    def declaration(self, direction):
        low, high, bus = 0, 0, False
        if self.peek()[1] == "[":
            bus = True
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
        while True:
            name = self.next()[1]
            self.widths[name] = (high, low)
            if bus:
                self.buses.add(name)
            if direction != "wire":
                self.ports[name] = direction
            if self.next()[1] == ";":
                return

    # Read a reference, concatenation or constant as a list of bit names
    def expression(self):
        kind, value = self.peek()
        if value in (")", ",", ";", "="):
            return []
        self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
        if kind == "number":
            if "'" not in value:
                raise NetlistError(f"bare number {value} in a connection")
            size, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            literal = digits[1:].replace("_", "")
            width = int(size) if size else 32
            if re.search(r"[xXzZ?]", literal):
                return [f"1'b{literal[-1].lower()}"] * width
            number = int(literal, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = value
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.buses:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self, cell):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {shown(name)} appears twice")
        self.instances[name] = (cell, pins)

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    # Map every net to the pins on it
    def index(self):
        self.pins_on = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.pins_on.setdefault(self.find(bit), []).append((name, pin, position))
        self.port_bits = {}
        for port, direction in self.ports.items():
            high, low = self.widths[port]
            if port not in self.buses:
                bits = [port]
            else:
                step = -1 if high >= low else 1
                bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            for bit in bits:
                self.port_bits[bit] = direction

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{shown(instance)} pin {pin} is not connected to one net")
        return self.find(bits[0])

    def cells(self):
        used = {}
        for cell, pins in self.instances.values():
            used[cell] = used.get(cell, False) or bool(pins)
        return used


def read_outputs(model_files):
    """Output pin names of every cell model"""
    outputs = {}
    for path in model_files:
        text = re.sub(r"//.*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = re.findall(
                r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)",
                match.group(2),
            )
            outputs[match.group(1)] = set(names)
    return outputs


class Tracer:
    def __init__(self, netlist, outputs, chains):
        self.netlist = netlist
        self.outputs = outputs
        self.chains = chains
        self.roots = {}

    def drivers(self, net):
        found = []
        if net.startswith("1'b"):
            return [("constant", net, None)]
        if self.netlist.port_bits.get(net) == "input":
            found.append(("port", net, None))
        for instance, pin, _ in self.netlist.pins_on.get(net, []):
            cell = self.netlist.instances[instance][0]
            if cell not in self.outputs:
                raise NetlistError(f"no model for cell {cell}")
            if pin in self.outputs[cell]:
                found.append(("instance", instance, pin))
        return found

    def only_driver(self, net):
        found = self.drivers(net)
        if not found:
            raise NetlistError(f"net {shown(net)} has no driver")
        if len(found) > 1:
            listed = ", ".join(shown(name) for _, name, _ in found)
            raise NetlistError(f"net {shown(net)} has {len(found)} drivers ({listed})")
        return found[0]

    # Follow a clock pin back through buffers and clock gates to the cell or
    # port that drives its root net
    def clock_root(self, net):
        path = []
        while net not in self.roots:
            path.append(net)
            kind, name, pin = self.only_driver(net)
            cell = self.netlist.instances[name][0] if kind == "instance" else ""
            if kind == "instance" and (BUFFER.match(cell) or INVERTER.match(cell)):
                net = self.netlist.net_of(name, "A")
            elif kind == "instance" and CLOCK_GATE.match(cell):
                net = self.netlist.net_of(name, "CLK")
            else:
                self.roots[net] = shown(name)
                break
            if len(path) > 1000:
                raise NetlistError(f"clock path at {shown(net)} does not end")
        for step in path:
            self.roots[step] = self.roots[net]
        return self.roots[net]

    # Walk one chain from scan_out back to scan_in
    def chain(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if self.netlist.port_bits.get(start) != "input":
            raise NetlistError(f"no input port {start}")
        if self.netlist.port_bits.get(end) != "output":
            raise NetlistError(f"no output port {end}")
        net = self.netlist.find(end)
        flops, buffers, inverters, seen = [], 0, 0, set()
        while True:
            if net in seen:
                raise NetlistError(f"loop at net {shown(net)}")
            seen.add(net)
            kind, name, pin = self.only_driver(net)
            if kind == "port":
                if name != start:
                    raise NetlistError(f"reaches port {name} instead of {start}")
                break
            if kind == "constant":
                raise NetlistError(f"reaches the constant {name}")
            cell = self.netlist.instances[name][0]
            if SCAN_FLOP.match(cell):
                if pin not in ("Q", "QN"):
                    raise NetlistError(f"passes {shown(name)} through pin {pin}")
                flops.append((name, pin == "QN"))
                net = self.netlist.net_of(name, "SI")
            elif BUFFER.match(cell):
                buffers += 1
                net = self.netlist.net_of(name, "A")
            elif INVERTER.match(cell):
                inverters += 1
                net = self.netlist.net_of(name, "A")
            else:
                raise NetlistError(f"passes through {cell} {shown(name)} pin {pin}")
        flops.reverse()
        if not flops:
            raise NetlistError("holds no scan flop")
        roots = sorted({self.clock_root(self.netlist.net_of(name, "CLK")) for name, _ in flops})
        inverting = (sum(inverted for _, inverted in flops) + inverters) % 2 == 1
        return {
            "length": len(flops),
            "inverting": inverting,
            "buffers": buffers,
            "inverters": inverters,
            "roots": roots,
            "flops": [name for name, _ in flops],
        }

    def trace(self):
        results = []
        for index in range(self.chains):
            try:
                result = self.chain(index)
                result["error"] = None
                if len(result["roots"]) > 1:
                    result["error"] = "mixes clock roots " + ", ".join(result["roots"])
            except NetlistError as error:
                result = {"length": None, "inverting": None, "error": str(error), "flops": []}
            result["index"] = index
            results.append(result)
        return results


def coverage(netlist, results):
    """Every scan flop must sit in exactly one chain"""
    counts = {}
    for result in results:
        for name in result["flops"]:
            counts[name] = counts.get(name, 0) + 1
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in scan_flops if name not in counts]
    shared = [name for name, count in counts.items() if count > 1]
    return scan_flops, outside, shared


def report(netlist, results, label):
    say(f"{label}: {len(netlist.instances)} instances")
    print(f"{'chain':>5} {'length':>6} {'polarity':>9} {'buffers':>7} {'inverters':>9}  clock root")
    for result in results:
        if result["error"] and result["length"] is None:
            print(f"{result['index']:>5}  broken: {result['error']}")
            continue
        polarity = "inverted" if result["inverting"] else "true"
        print(
            f"{result['index']:>5} {result['length']:>6} {polarity:>9} {result['buffers']:>7}"
            f" {result['inverters']:>9}  {', '.join(result['roots'])}"
        )
        if result["error"]:
            print(f"{'':>5}  error: {result['error']}")
    scan_flops, outside, shared = coverage(netlist, results)
    chained = sum(result["length"] or 0 for result in results)
    say(f"{label}: {len(scan_flops)} scan flops, {chained} in chains")
    problems = [f"chain {result['index']}: {result['error']}" for result in results if result["error"]]
    if not scan_flops:
        problems.append("no scan flop in the netlist")
    if outside:
        problems.append(f"scan flops in no chain: {len(outside)}, first {shown(outside[0])}")
    if shared:
        problems.append(f"scan flops in more than one chain: {len(shared)}, first {shown(shared[0])}")
    for problem in problems:
        say(f"{label}: ERROR {problem}")
    return problems


# Move the SI pin of one flop in the middle of a chain onto the net that
# feeds the flop before it, so that the chain loses one stage
def break_chain(netlist, result, copy_path):
    flops = result["flops"]
    if len(flops) < 2:
        raise NetlistError(f"chain {result['index']} is too short to break")
    victim = flops[len(flops) // 2]
    bypassed = flops[len(flops) // 2 - 1]
    old_net = netlist.instances[victim][1]["SI"][0]
    new_net = netlist.instances[bypassed][1]["SI"][0]
    text = netlist.path.read_text()
    head = re.search(r"\s" + re.escape(text_form(victim)) + r"\s*\(", text)
    if head is None:
        raise NetlistError(f"cannot find {shown(victim)} in the netlist text")
    tail = text.index(";", head.end())
    statement = text[head.end():tail]
    pin = re.compile(r"\.SI\s*\(\s*" + re.escape(text_form(old_net).rstrip()) + r"\s*\)")
    if len(pin.findall(statement)) != 1:
        raise NetlistError(f"cannot find the SI pin of {shown(victim)}")
    statement = pin.sub(lambda _: f".SI({text_form(new_net)})", statement)
    Path(copy_path).write_text(text[:head.end()] + statement + text[tail:])
    say(
        f"broken copy: SI of {shown(victim)} moved from {shown(old_net)} to {shown(new_net)},"
        f" bypassing {shown(bypassed)} in chain {result['index']}"
    )


def command_cells(arguments):
    netlist = Netlist(arguments.netlist)
    with open(arguments.cells, "w") as cells, open(arguments.physical, "w") as physical:
        for cell, connected in sorted(netlist.cells().items()):
            print(cell, file=cells if connected else physical)
    say(f"{len(netlist.instances)} instances of {len(netlist.cells())} cells in {arguments.netlist}")


def command_trace(arguments):
    outputs = read_outputs(arguments.models)
    build = Path(arguments.build)
    netlist = Netlist(arguments.netlist)
    missing = sorted(cell for cell in netlist.cells() if cell not in outputs)
    if missing:
        raise NetlistError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    results = Tracer(netlist, outputs, arguments.chains).trace()
    problems = report(netlist, results, "netlist")
    simulated = arguments.netlist

    # Simulate a damaged copy against the lengths traced above
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < arguments.chains:
            raise NetlistError(f"no chain {arguments.break_chain} to break")
        target = results[arguments.break_chain]
        if target["length"] is None:
            raise NetlistError(f"chain {arguments.break_chain} is already broken")
        simulated = str(build / "broken.v")
        break_chain(netlist, target, simulated)
        copy = Netlist(simulated)
        problems += report(copy, Tracer(copy, outputs, arguments.chains).trace(), "broken copy")

    lengths = [result["length"] for result in results if result["length"]]
    if not lengths:
        raise NetlistError("no chain could be traced")
    cycles = max(lengths) + MARGIN

    # Give every chain its own random sequence, so that no chain can match
    # another chain's input or its own at a wrong offset
    generator = random.Random(2024)
    sequences = [[generator.randrange(2) for _ in range(cycles)] for _ in range(arguments.chains)]
    with open(build / "patterns.mem", "w") as patterns:
        for cycle in range(cycles):
            word = "".join(str(sequences[chain][cycle]) for chain in reversed(range(arguments.chains)))
            print(word, file=patterns)

    expected = {
        "cycles": cycles,
        "chains": arguments.chains,
        "netlist": simulated,
        "problems": problems,
        "results": [{key: value for key, value in result.items() if key != "flops"} for result in results],
    }
    (build / "expected.json").write_text(json.dumps(expected, indent=1))
    (build / "cycles").write_text(f"{cycles}\n")
    say(f"{arguments.chains} chains, {cycles} shift cycles, simulating {simulated}")


# Find where each chain's input sequence shows up on its output
def command_check(arguments):
    build = Path(arguments.build)
    expected = json.loads((build / "expected.json").read_text())
    chains = expected["chains"]
    lines = (build / "record.txt").read_text().split()
    if len(lines) != 2 * expected["cycles"]:
        say(f"ERROR the record holds {len(lines) // 2} cycles, {expected['cycles']} expected")
        return 1
    inputs = ["".join(lines[2 * cycle][chains - 1 - chain] for cycle in range(expected["cycles"])) for chain in range(chains)]
    outputs = ["".join(lines[2 * cycle + 1][chains - 1 - chain] for cycle in range(expected["cycles"])) for chain in range(chains)]
    flipped = str.maketrans("01", "10")
    failures = 0
    for result in expected["results"]:
        chain = result["index"]
        sent, seen = inputs[chain], outputs[chain]
        found = None
        for delay in range(0, len(sent) - OVERLAP + 1):
            window = seen[delay:]
            if window == sent[:len(window)]:
                found = (delay, False)
                break
            if window == sent[:len(window)].translate(flipped):
                found = (delay, True)
                break
        length, inverting = result["length"], result["inverting"]
        wanted = "untraced" if length is None else f"{length} cycles {'inverted' if inverting else 'true'}"
        if found is None:
            detail = ""
            if length is not None:
                want = sent[: len(sent) - length]
                if inverting:
                    want = want.translate(flipped)
                got = seen[length:]
                first = next((cycle for cycle in range(len(got)) if got[cycle] != want[cycle]), None)
                if first is not None:
                    detail = f", first miss at cycle {first + length}: {got[first]} for {want[first]}"
            print(f"chain {chain:>2}: FAIL, expected {wanted}, the sequence never arrived{detail}")
            failures += 1
            continue
        delay, polarity = found
        measured = f"{delay} cycles {'inverted' if polarity else 'true'}"
        if length is not None and (delay, polarity) == (length, inverting):
            print(f"chain {chain:>2}: PASS, arrived after {measured}, as traced")
        else:
            print(f"chain {chain:>2}: FAIL, expected {wanted}, arrived after {measured}")
            failures += 1
    for problem in expected["problems"]:
        say(f"ERROR {problem}")
    return 1 if failures or expected["problems"] else 0


def main():
    parser = argparse.ArgumentParser(description="Trace and judge the scan chains of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("netlist")
    cells.add_argument("cells")
    cells.add_argument("physical")
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("build")
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--break-chain", type=int)
    trace.add_argument("--models", nargs="+", required=True)
    check = commands.add_parser("check")
    check.add_argument("build")
    arguments = parser.parse_args()
    try:
        if arguments.command == "cells":
            command_cells(arguments)
        elif arguments.command == "trace":
            command_trace(arguments)
        else:
            return command_check(arguments)
    except NetlistError as error:
        say(f"ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
