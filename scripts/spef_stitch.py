#!/usr/bin/env python3
"""Join the top's and the slice's parasitics of each net that crosses a slice boundary."""
import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []   # (kind, node, rest of line)
        self.caps = []   # (node, other node or None, farads)
        self.res = []    # (node, node, ohms)


def read_spef(path):
    """Returns (header lines, name map, nets by resolved name, ports)."""
    names = {}
    nets = {}
    header = []
    scale_c = scale_r = None
    section = None
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if net is None and section in (None, "map", "ports"):
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale_c = float(value) * UNITS[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    scale_r = float(value) * UNITS[unit.upper()]
                if line == "*NAME_MAP":
                    section = "map"
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if section == "map" and re.match(r"^\*\d+\s+\S+$", line):
                    index, name = line.split()
                    names[index] = name
                    continue
                if section is None and not line.startswith("*D_NET"):
                    header.append(line)
                    continue
                if section == "ports" and not line.startswith("*D_NET"):
                    continue
            if line.startswith("*D_NET"):
                if scale_c is None or scale_r is None:
                    raise SystemExit(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                _, index, total = line.split()[:3]
                net = Net(resolve(index, names), float(total.split(":")[0]) * scale_c)
                section = "net"
                continue
            if net is None:
                raise SystemExit(f"{path}:{number}: unexpected line '{line}'")
            if line in ("*CONN", "*CAP", "*RES"):
                section = line[1:].lower()
                continue
            if line == "*END":
                nets[net.name] = net
                net = None
                section = "done"
                continue
            fields = line.split()
            if section == "conn" and fields[0] in ("*I", "*P"):
                net.conn.append((fields[0], resolve_node(fields[1], names), " ".join(fields[2:])))
            elif section == "cap" and len(fields) == 3:
                net.caps.append((resolve_node(fields[1], names), None, float(fields[2]) * scale_c))
            elif section == "cap" and len(fields) == 4:
                net.caps.append((resolve_node(fields[1], names), resolve_node(fields[2], names),
                                 float(fields[3]) * scale_c))
            elif section == "res" and len(fields) == 4:
                net.res.append((resolve_node(fields[1], names), resolve_node(fields[2], names),
                                float(fields[3]) * scale_r))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
    if net is not None:
        raise SystemExit(f"{path}: *D_NET {net.name} has no *END")
    if not nets:
        raise SystemExit(f"{path}: no *D_NET found")
    return header, nets


def resolve(token, names):
    if token.startswith("*"):
        if token not in names:
            raise SystemExit(f"name {token} not in the name map")
        return names[token]
    return token


def resolve_node(token, names):
    """Maps '*12:A' and '*12:3' to names; a node keeps its delimiter ':' split as (prefix, suffix)."""
    if ":" in token:
        prefix, suffix = token.rsplit(":", 1)
        return (resolve(prefix, names), suffix)
    return (resolve(token, names), None)


def spef_text(node):
    return node[0] if node[1] is None else f"{node[0]}:{node[1]}"


def stitch(top_nets, slice_nets, master):
    # Slice nets by the port that they reach.
    by_port = {}
    for net in slice_nets.values():
        for kind, node, _ in net.conn:
            if kind == "*P":
                by_port[node[0]] = net

    stitched = []
    missing = []
    for net in top_nets.values():
        crossings = [(node, rest) for kind, node, rest in net.conn
                     if kind == "*I" and f"*D {master}" in rest]
        if not crossings:
            continue
        out = Net(net.name, net.total)
        junctions = {}
        for position, (node, _) in enumerate(crossings):
            if node[1] in by_port:
                junctions[node] = (net.name, str(900000 + position))
            else:
                missing.append(f"{node[0]}/{node[1]}")

        own = set(node for _, node, _ in net.conn)
        for a, b, _ in net.res:
            own.update((a, b))
        own.update(node for node, other, _ in net.caps if other is None)
        for kind, node, rest in net.conn:
            if node not in junctions:
                out.conn.append((kind, node, rest))
        for a, b, ohms in net.res:
            out.res.append((junctions.get(a, a), junctions.get(b, b), ohms))
        for node, other, farads in net.caps:
            keep = node if other is None or node in own else other
            out.caps.append((junctions.get(keep, keep), None, farads))

        for position, (node, _) in enumerate(crossings):
            instance, port = node
            if node not in junctions:
                continue
            inner = by_port[port]
            base = 1000000 * (position + 1)
            out.total += inner.total
            inner_own = set(n for _, n, _ in inner.conn)
            for a, b, _ in inner.res:
                inner_own.add(a)
                inner_own.add(b)
            for n, other, _ in inner.caps:
                if other is None:
                    inner_own.add(n)

            def inner_node(n, instance=instance, port=port, inner=inner, base=base, position=position):
                if n[1] is None and n[0] == port:
                    return junctions[node]
                if n[1] is not None and n[0] == inner.name and n[1].isdigit():
                    return (net.name, str(base + int(n[1])))
                if n[1] is None:
                    raise SystemExit(f"slice net {inner.name}: node {n[0]} is neither its port nor a pin")
                return (f"{instance}/{n[0]}", n[1])

            for kind, n, rest in inner.conn:
                if kind == "*I":
                    out.conn.append((kind, inner_node(n), rest))
            for a, b, ohms in inner.res:
                out.res.append((inner_node(a), inner_node(b), ohms))
            for n, other, farads in inner.caps:
                keep = n if other is None or n in inner_own else other
                out.caps.append((inner_node(keep), None, farads))
        stitched.append(out)
    return stitched, missing


def write(nets, header, handle):
    replaced = {"*C_UNIT": "*C_UNIT 1 PF", "*R_UNIT": "*R_UNIT 1 OHM",
                "*PROGRAM": '*PROGRAM "spef_stitch.py"', "*VERSION": '*VERSION ""'}
    for line in header:
        handle.write(replaced.get(line.split()[0], line) + "\n")
    handle.write("\n")
    for net in nets:
        handle.write(f"*D_NET {net.name} {net.total / 1e-12:.6g}\n*CONN\n")
        for kind, node, rest in net.conn:
            handle.write(f"{kind} {spef_text(node)} {rest}\n")
        handle.write("*CAP\n")
        totals = {}
        for node, _, farads in net.caps:
            totals[node] = totals.get(node, 0.0) + farads
        for index, (node, farads) in enumerate(totals.items(), 1):
            handle.write(f"{index} {spef_text(node)} {farads / 1e-12:.6g}\n")
        handle.write("*RES\n")
        for index, (a, b, ohms) in enumerate(net.res, 1):
            handle.write(f"{index} {spef_text(a)} {spef_text(b)} {ohms:.6g}\n")
        handle.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes one SPEF net for each top net that reaches a hardened block's port: the top's "
                    "wires and the block's wires behind that port, joined at the port, with coupling "
                    "capacitance grounded.")
    parser.add_argument("top_spef")
    parser.add_argument("block_spef")
    parser.add_argument("--master", default="rpm_slice")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    header, top_nets = read_spef(args.top_spef)
    _, slice_nets = read_spef(args.block_spef)
    stitched, missing = stitch(top_nets, slice_nets, args.master)
    if not stitched:
        raise SystemExit(f"no top net reaches a {args.master} port")
    with open(args.output, "w") as handle:
        write(stitched, header, handle)
    crossings = sum(1 for net in stitched for kind, node, _ in net.conn if kind == "*I")
    print(f"spef_stitch: {len(stitched)} nets joined across {args.master} ports, "
          f"{len(missing)} ports without a block net" + (f" (first {missing[0]})" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
