#!/usr/bin/env python3
"""Derives the top's clock trunk stage by stage from the distances.

Reads the buffers' delay and transition tables from the kit's Liberty files and the
routing layers' resistance and capacitance from the platform's RC settings, then prints,
for each buffer and spacing, the delay of one repeated stage (buffer plus the wire to the
next buffer's input, Elmore on a distributed line) and the delay of the whole trunk and
split. Nothing here reads the layout: the routed delays are the flow's clock report.
"""

import argparse
import gzip
import math
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def cell_tables(text, cell):
    """The rise and fall delay and transition tables of a buffer's A to Y arc."""
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise SystemExit("clock_trunk: no cell %s" % cell)
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(r"pin \(A\).*?\bcapacitance : ([\d.]+);", body, re.S)
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        found = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \((.*?)\);", body, re.S)
        if not found:
            raise SystemExit("clock_trunk: %s of %s not read" % (kind, cell))
        slews, loads, values = (numbers(found.group(1)), numbers(found.group(2)), numbers(found.group(3)))
        if len(values) != len(slews) * len(loads):
            raise SystemExit("clock_trunk: %s of %s has %d values" % (kind, cell, len(values)))
        tables[kind] = (slews, loads, [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))])
    if not capacitance:
        raise SystemExit("clock_trunk: input capacitance of %s not read" % cell)
    return float(capacitance.group(1)), tables


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolating linearly past the table's edges."""
    slews, loads, rows = table

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + tl * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + tl * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + ts * (high - low)


def layer_rc(path, layer):
    """Resistance (kohm/um) and capacitance (fF/um) of a layer in the platform's RC settings."""
    text = open(path).read()
    found = re.search(r"set_layer_rc -layer %s -resistance (\S+) -capacitance (\S+)" % layer, text)
    if not found:
        raise SystemExit("clock_trunk: no RC of %s in %s" % (layer, path))
    return float(found.group(1)), float(found.group(2))


def stage(tables, cap_in, slew, length, r, c):
    """Delay and output transition of one buffer driving `length` um of wire into a like buffer."""
    wire_c = c * length
    load = wire_c + cap_in
    delays, slews = [], []
    for edge, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
        delays.append(lookup(tables[edge], slew, load))
        slews.append(lookup(tables[transition], slew, load))
    wire_r = r * length
    # Elmore delay of a distributed line into a lumped load; the 50% point of a distributed
    # line is 0.38 RC and of the lumped load 0.69 RC.
    wire_delay = 0.38 * wire_r * wire_c + 0.69 * wire_r * cap_in
    wire_slew = 2.2 * (0.5 * wire_r * wire_c + wire_r * cap_in)
    out_slew = math.sqrt(max(slews) ** 2 + wire_slew ** 2)
    return max(delays) + wire_delay, out_slew


def chain(tables, cap_in, distance, stages, r, c):
    """Delay of `stages` equal segments over `distance` um, from the stage's own settled slew."""
    length = distance / stages
    slew = 20.0
    for _ in range(5):
        delay, slew = stage(tables, cap_in, slew, length, r, c)
    return stages * delay, delay, slew, length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with the buffers")
    parser.add_argument("--rc", required=True, help="the platform's RC settings (set_layer_rc lines)")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--width", type=float, default=1.0, help="wire width in minimum widths (NDR)")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True, help="um from the clock mux to the split")
    parser.add_argument("--branches", type=float, nargs="*", default=[],
                        help="um of each level of the split, first level first")
    args = parser.parse_args()

    text = "".join(read_text(path) for path in args.lib)
    r, c = layer_rc(args.rc, args.layer)
    # A wider wire: resistance falls with the width; capacitance rises by about a quarter a width.
    r, c = r / args.width, c * (1 + 0.25 * (args.width - 1))
    print("layer %s, %.1fx width: %.2f ohm/um, %.3f fF/um" % (args.layer, args.width, r * 1000, c))
    print("%-24s %6s %8s %10s %10s %8s" % ("buffer", "stages", "um", "ps/stage", "trunk ps", "slew ps"))
    best = {}
    for cell in args.cells:
        cap_in, tables = cell_tables(text, cell)
        for stages in range(1, 13):
            total, delay, slew, length = chain(tables, cap_in, args.distance, stages, r, c)
            print("%-24s %6d %8.1f %10.1f %10.1f %8.1f" % (cell, stages, length, delay, total, slew))
            if cell not in best or total < best[cell][0]:
                best[cell] = (total, stages, length)
    print()
    for cell, (total, stages, length) in best.items():
        cap_in, tables = cell_tables(text, cell)
        split = 0.0
        parts = []
        for level, length_um in enumerate(args.branches, 1):
            steps = max(1, math.ceil(length_um / length))
            delay, _, _, _ = chain(tables, cap_in, length_um, steps, r, c)
            parts.append("level %d %.0f um in %d: %.1f ps" % (level, length_um, steps, delay))
            split += delay
        print("%s: trunk %.1f ps in %d stages of %.1f um; split %.1f ps (%s); mux to slice pins %.1f ps"
              % (cell, total, stages, length, split, "; ".join(parts) or "none", total + split))
    return 0


if __name__ == "__main__":
    sys.exit(main())
