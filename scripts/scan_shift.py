#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

from cell_models import write_cells

MARGIN = 16                 # shift cycles beyond the flop count in each phase
TIME_LIMIT = 1800           # seconds for the simulation
# The kit's flops switch in zero time, and the clock reaches each leaf after a different
# number of zero-time buffers, so a flop late on the tree would read its neighbour's new
# value. A delay on the flop outputs alone keeps every capture ahead of every change.
FLOP_DELAY = "0.1"
SHIFT_HIGH = ("scan_mode", "scan_en")    # ports held at 1 while shifting
LATE_CLOCK = "1"            # ns on the output of the --late-clock cell, well above FLOP_DELAY


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def rewire(text, case):
    settings = {}
    for line in open(case):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            settings[words[0]] = words[1].strip()
    instance, pin, net = settings["instance"], settings["pin"], settings["net"]
    match = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % re.escape(instance), text, re.S | re.M)
    if not match:
        raise ValueError("instance %s not in the netlist" % instance)
    statement = match.group(0)
    changed, count = re.subn(r"\.%s\(([^()]*)\)" % pin, ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise ValueError("%s has no pin %s" % (instance, pin))
    return text.replace(statement, changed), "%s.%s now reads %s" % (instance, pin, net)


def delay_output(text, instance, outputs):
    # The output net is given a new driver, a delayed copy of the cell's output, so that
    # every leaf behind that cell is clocked late.
    match = re.search(r"^\s*(\w+)\s+\\?%s\s*\((.*?)\);" % re.escape(instance.lstrip("\\")), text, re.S | re.M)
    if not match:
        raise ValueError("instance %s not in the netlist" % instance)
    pins = sorted(outputs.get(match.group(1), ()))
    if len(pins) != 1:
        raise ValueError("%s (%s) has %d outputs" % (instance, match.group(1), len(pins)))
    statement = match.group(0)
    connection = re.search(r"\.%s\(([^()]*)\)" % pins[0], statement)
    if not connection or not connection.group(1).strip():
        raise ValueError("%s has no net on %s" % (instance, pins[0]))
    net = connection.group(1).strip()
    net += " " if net.startswith("\\") else ""
    changed = statement.replace(connection.group(0), ".%s(scan_shift_early_clock)" % pins[0])
    text = text.replace(statement, changed)
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, text.index(changed))
    delay = " wire scan_shift_early_clock;\n assign #(%s) %s= scan_shift_early_clock;\n" % (LATE_CLOCK, net)
    text = "`timescale 1ns/10ps\n" + text[:end.start()] + delay + text[end.start():]
    return text, "%s.%s %s ns late" % (instance, pins[0], LATE_CLOCK)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}             # name -> (direction, msb, lsb), msb None for a scalar
        self.instances = []         # (cell, name, {pin bit: net})
        self.assigns = {}           # net -> net

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.ports[port][0] == direction for bit in self.bits(port)]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(text):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule\b", text, re.S | re.M):
        module = Module(match.group(1))
        body = match.group(3)
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                module.ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            module.assigns[net_name(left)] = net_name(right)
        for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body,
                                           re.S | re.M):
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                expression = expression.strip()
                if expression.startswith("{"):
                    connections[pin] = [net_name(n) for n in expression.strip("{}").split(",")]
                elif expression:
                    connections[pin] = net_name(expression)
            module.instances.append((cell, net_name(name), connections))
        modules[module.name] = module
    return modules


def cell_outputs(path):
    outputs = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", open(path).read(), re.S | re.M):
        outputs[name] = set(n.strip() for d in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                            for n in d.split(","))
    return outputs


# CHAIN TRACE
class TraceError(Exception):
    pass


class Chain:
    def __init__(self, start, flops, latches, inverted):
        self.start = start
        self.flops = flops
        self.latches = latches
        self.inverted = inverted


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.chains = {}
        self.flop_count = {}

    def pins(self, cell, connections):
        # Bus pins of a linked block are given as concatenations, most significant bit first.
        bits = {}
        for pin, net in connections.items():
            if cell in self.modules and pin in self.modules[cell].ports:
                names = self.modules[cell].bits(pin)
                if isinstance(net, list):
                    if len(net) != len(names):
                        raise TraceError("%s pin %s joins %d nets to %d bits" % (cell, pin, len(net), len(names)))
                    bits.update(zip(names, net))
                elif len(names) > 1:
                    bits.update((bit, net + bit[len(pin):]) for bit in names)
                else:
                    bits[pin] = net
            elif not isinstance(net, list):
                bits[pin] = net
        return bits

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for cell, instance, connections in module.instances:
                pins = self.pins(cell, connections)
                if cell in self.modules:
                    driving = [p for p in pins if p.split("[")[0] in self.modules[cell].ports
                               and self.modules[cell].ports[p.split("[")[0]][0] == "output"]
                else:
                    driving = [p for p in pins if p in self.outputs.get(cell, ())]
                for pin in driving:
                    drivers.setdefault(pins[pin], []).append((cell, instance, pin, pins))
            for left, right in module.assigns.items():
                drivers.setdefault(left, []).append(("assign", "assign %s" % left, "Y", {"A": right}))
            self.drivers[name] = drivers
        return self.drivers[name]

    def held_high(self, name, net):
        drivers = self.driver_map(name)
        for _ in range(64):
            if net in SHIFT_HIGH:
                return True
            found = drivers.get(net, [])
            if len(found) != 1 or not found[0][0].startswith(("BUF", "HB", "assign")):
                return False
            net = found[0][3]["A"]
        return False

    def count_flops(self, name):
        if name not in self.flop_count:
            count = 0
            for cell, instance, connections in self.modules[name].instances:
                if is_flop(cell):
                    count += 1
                elif cell in self.modules:
                    count += self.count_flops(cell)
            self.flop_count[name] = count
        return self.flop_count[name]

    def all_flops(self, name, prefix=""):
        for cell, instance, connections in self.modules[name].instances:
            if is_flop(cell):
                yield prefix + instance
            elif cell in self.modules:
                yield from self.all_flops(cell, prefix + instance + "/")

    def trace(self, name, port):
        # Walk back from an output bit to the input port where its chain begins.
        key = (name, port)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        inputs = set(module.port_bits("input"))
        flops, latches, inverted = [], [], 0
        seen = set()
        net = port
        while net not in inputs:
            if net in seen:
                raise TraceError("%s: the chain to %s loops at net %s" % (name, port, net))
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                raise TraceError("%s: net %s on the chain to %s has %d drivers" % (name, net, port, len(found)))
            cell, instance, pin, pins = found[0]
            if cell in self.modules:
                inner = self.trace(cell, pin)
                flops += [instance + "/" + f for f in reversed(inner.flops)]
                latches += [instance + "/" + f for f in reversed(inner.latches)]
                inverted ^= inner.inverted
                net = pins.get(inner.start)
            elif is_scan_flop(cell):
                flops.append(instance)
                inverted ^= pin == "QN"
                net = pins.get("SI")
            elif cell.startswith(("DLL", "DHL")):
                latches.append(instance)
                net = pins.get("D")
            elif cell.startswith(("BUF", "HB", "assign")):
                net = pins.get("A")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = pins.get("A")
            elif cell.startswith("AND"):
                open_inputs = [n for p, n in pins.items() if p != pin and not self.held_high(name, n)]
                if len(open_inputs) != 1:
                    raise TraceError("%s: gate %s on the chain to %s has %d inputs not held at 1"
                                     % (name, instance, port, len(open_inputs)))
                net = open_inputs[0]
            else:
                raise TraceError("%s: %s (%s) on the chain to %s is not a scan path cell"
                                 % (name, instance, cell, port))
            if net is None:
                raise TraceError("%s: %s (%s) has an open chain input" % (name, instance, cell))
        chain = Chain(net, list(reversed(flops)), list(reversed(latches)), inverted)
        self.chains[key] = chain
        return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--link", nargs="*", default=[], help="netlists of the blocks that the netlist places")
    parser.add_argument("--top", default="rpm_slice")
    parser.add_argument("--cells", required=True, help="the platform's Verilog cell models")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command line, files follow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rewire", help="case file: instance, pin and the net it is moved to")
    parser.add_argument("--balanced", action="store_true", help="chains must differ by one flop at most")
    parser.add_argument("--late-clock", help="clock cell whose output is delayed by LATE_CLOCK")
    args = parser.parse_args()
    report = Report()
    os.makedirs(args.work, exist_ok=True)

    # NETLIST AND MODELS
    flops = 0
    detail = ""
    try:
        text = open(args.netlist).read()
        if args.rewire:
            text, note = rewire(text, args.rewire)
            detail = ", " + note
        modules = {}
        for path in args.link:
            modules.update(parse_netlist(open(path).read()))
        modules.update(parse_netlist(text))
        if args.top not in modules:
            raise ValueError("no module %s in %s" % (args.top, args.netlist))
        cells = os.path.join(args.work, "cells.v")
        count = write_cells(args.cells, cells, FLOP_DELAY)
        missing = [m for m in args.macros + [args.testbench] if not os.path.isfile(m)]
        if missing:
            raise OSError("missing %s" % ", ".join(missing))
        outputs = cell_outputs(cells)
        if args.late_clock:
            text, note = delay_output(text, args.late_clock, outputs)
            detail += ", " + note
        netlist = os.path.join(args.work, "netlist.v")
        open(netlist, "w").write(text)
        design = Design(modules, outputs)
        flops = design.count_flops(args.top)
        chain_count = len(modules[args.top].bits("scan_out")) if "scan_out" in modules[args.top].ports else 0
        linked = "".join(", %s linked" % path for path in args.link)
        report.item("read", flops > 0 and chain_count > 0,
                    "%d flops and %d chains in %s%s, %d cell models%s"
                    % (flops, chain_count, args.netlist, linked, count, detail))
    except (OSError, ValueError, KeyError, TraceError) as error:
        report.item("read", False, str(error))
        print("scan_shift: FAIL (read)")
        sys.exit(1)

    # TRACE
    traced = {}
    problems = []
    for chain in range(chain_count):
        try:
            found = design.trace(args.top, "scan_out[%d]" % chain)
        except TraceError as error:
            problems.append(str(error))
            continue
        if found.start != "scan_in[%d]" % chain:
            problems.append("scan_out[%d] traces back to %s" % (chain, found.start))
        traced[chain] = found
    on_chains = [f for c in traced.values() for f in c.flops]
    repeated = len(on_chains) - len(set(on_chains))
    stranded = sorted(set(design.all_flops(args.top)) - set(on_chains))
    if repeated:
        problems.append("%d flops on more than one chain" % repeated)
    if stranded:
        problems.append("%d flops on no chain, first %s" % (len(stranded), stranded[0]))
    latches = ["%s on chain %d" % (latch, c) for c in sorted(traced) for latch in traced[c].latches]
    report.item("trace", not problems, "%d of %d chains traced from scan_out to scan_in, %d of %d flops "
                "on them, latches: %s%s" % (len(traced), chain_count, len(set(on_chains)), flops,
                                            ", ".join(latches) or "none", "".join("; " + p for p in problems)))

    # SIMULATION
    bound = flops + MARGIN
    command = shlex.split(args.simulator) + [cells] + args.macros + args.link + [netlist, args.testbench,
                                                                                 "+shift_cycles=%d" % bound]
    log = os.path.join(args.work, "sim.log")
    open(os.path.join(args.work, "sim.cmd"), "w").write(" ".join(shlex.quote(w) for w in command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or ""), None
    except OSError as error:
        output, status = str(error), None
    open(log, "w").write(output)
    chains = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) length (-?\d+) polarity (-?\d+) checked (\d+) "
                             r"mismatches (\d+) unknown (\d+)", output, re.M):
        chains[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    finished = re.search(r"^scan_shift: done after (\d+) cycles", output, re.M)
    report.item("simulation", status == 0 and finished is not None and sorted(chains) == list(range(chain_count)),
                "%s, exit %s, %s cycles at 10 ns, %d of %d chains reported, log %s" % (
                    "ran" if finished else "did not finish" if status is not None else "timed out or did not start",
                    status, finished.group(1) if finished else "no", len(chains), chain_count, log))

    # CHAINS
    # Latches pass data at the falling edge, so only the flops count towards a length.
    for chain in range(chain_count):
        if chain not in chains:
            report.item("chain_%d" % chain, False, "no result in the log")
            continue
        length, polarity, checked, mismatches, unknown = chains[chain]
        expected = traced.get(chain)
        report.item("chain_%d" % chain,
                    expected is not None and length == len(expected.flops) and polarity == expected.inverted
                    and mismatches == 0 and unknown == 0 and checked > 0,
                    "%s of %s traced, %s%s, %d shifted bits compared, %d wrong, %d unknown" % (
                        "length %d" % length if length > 0 else "no step seen at scan_out",
                        len(expected.flops) if expected else "none",
                        "inverting" if polarity == 1 else "not inverting" if polarity == 0 else "unknown polarity",
                        "" if expected is None else " as traced" if polarity == expected.inverted else
                        " against %s traced" % ("inverting" if expected.inverted else "not inverting"),
                        checked, mismatches, unknown))

    lengths = [chains[c][0] for c in range(chain_count) if c in chains and chains[c][0] > 0]
    whole = len(lengths) == chain_count and sum(lengths) == flops
    if args.balanced:
        whole = whole and max(lengths) - min(lengths) <= 1
    report.item("lengths", whole, "chains of %s flops against %d flops in the netlist%s"
                % (" and ".join(str(n) for n in lengths) or "no", flops,
                   ", split evenly expected" if args.balanced else ""))

    if report.failed:
        print("scan_shift: FAIL (%s)" % ", ".join(report.failed))
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
