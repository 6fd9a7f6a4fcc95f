#!/usr/bin/env python3
"""Forwarded-clock edges of the timing model.

Prints the rising-edge delay from ck_lane to each forwarded clock port
(fec_ck_half, link_ck_half) in a model library that flow/views.tcl wrote,
at the load that constraints/func/ports.sdc puts on that port, by linear
interpolation in the arc's load table. The figures are the model's: no
derate, the ck_lane slew of the model writer.

Usage: scripts/forwarded_edges.py LIBRARY [PORT=LOAD_FF ...]
Default ports and loads: fec_ck_half=5 link_ck_half=10 (ports.sdc).
Exits 1 when a port, its ck_lane rising-edge arc or its table is missing,
or when a load lies outside the table.
"""
import re
import sys


def pin_body(text, pin):
    """The text of a pin group, by brace matching."""
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise ValueError("no pin %s" % pin)
    depth = 1
    index = match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        raise ValueError("pin %s is not closed" % pin)
    return text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def rising_edge(body, pin, related):
    """The cell_rise table of the pin's rising_edge arc from related."""
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        arc = body[match.end():]
        arc = arc[:arc.find("cell_fall")] if "cell_fall" in arc else arc
        related_pin = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        if not related_pin or related_pin.group(1) != related:
            continue
        if not kind or kind.group(1) != "rising_edge":
            continue
        table = re.search(r'cell_rise\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;'
                          r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;', arc)
        if not table:
            raise ValueError("%s: the %s rising_edge arc has no one-dimensional cell_rise table" % (pin, related))
        loads, delays = numbers(table.group(1)), numbers(table.group(2))
        if len(loads) != len(delays) or len(loads) < 2:
            raise ValueError("%s: table of %d loads and %d delays" % (pin, len(loads), len(delays)))
        return loads, delays
    raise ValueError("%s: no rising_edge arc from %s" % (pin, related))


def interpolate(loads, delays, load):
    if not loads[0] <= load <= loads[-1]:
        raise ValueError("load %.2f fF outside the table (%.2f to %.2f)" % (load, loads[0], loads[-1]))
    for index in range(len(loads) - 1):
        low, high = loads[index], loads[index + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return delays[index] + share * (delays[index + 1] - delays[index])
    raise ValueError("load %.2f fF not bracketed" % load)


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 1
    library = argv[1]
    ports = {"fec_ck_half": 5.0, "link_ck_half": 10.0}
    if len(argv) > 2:
        ports = {}
        for item in argv[2:]:
            name, _, load = item.partition("=")
            ports[name] = float(load)
    text = open(library).read()
    try:
        for port, load in ports.items():
            loads, delays = rising_edge(pin_body(text, port), port, "ck_lane")
            delay = interpolate(loads, delays, load)
            print("forwarded_edges: %s rises %.1f ps after ck_lane at %.2f fF (%s)"
                  % (port, delay, load, library.rsplit("/", 1)[-1]))
    except ValueError as error:
        print("forwarded_edges: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
