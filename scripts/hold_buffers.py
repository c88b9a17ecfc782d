#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist, and those that stand behind an input port.

A hold buffer is an instance whose name starts with 'hold' (the repair's names). It stands behind an
input port when the chain of buffers and inverters that feeds it, followed back from its input,
starts at an input port of the module. Reads one flat Verilog module; a line it cannot read fails.
"""

import argparse
import re
import sys

BUFFERISH = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise SystemExit("hold_buffers: %d modules in %s, one flat module expected" % (len(modules), path))
    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in names.split(","))
    cells = {}
    drivers = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        cells[name] = (master, pins)
        for pin in ("Y", "Q", "QN", "CON", "SN"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    return inputs, cells, drivers


def port_of(net, inputs):
    """The port name of a net, bit select included, or None."""
    base = re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\").strip())
    return base if base in inputs or net.strip() in inputs else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    inputs, cells, drivers = read_netlist(args.netlist)
    if not cells:
        print("FAIL hold_buffers: no cells read in %s" % args.netlist)
        return 1
    holds = [name for name in cells if name.lstrip("\\").startswith("hold")]
    behind = 0
    for name in holds:
        current = name
        for _ in range(64):
            master, pins = cells[current]
            net = pins.get("A")
            if net is None:
                break
            if port_of(net, inputs):
                behind += 1
                break
            driver = drivers.get(net)
            if driver is None or not BUFFERISH.match(cells[driver][0]):
                break
            current = driver
    print("hold_buffers: %d hold buffers in %s, %d of them behind input ports" % (len(holds), args.netlist, behind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
