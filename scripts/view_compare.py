#!/usr/bin/env python3
"""Compares the port slacks of a routed top timed through its full netlist with those timed through its
Liberty view (both written by flow/rpm_top/view_check.tcl) and fails where a port's setup or hold slack
differs by more than the limit, or where a port is timed on one side only. Ports that the view's own
constraints take out of a check (listed with --untimed-hold) may lack that check in the view."""

import argparse
import sys


def read(path, problems):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(str(error))
        return ports
    if not lines or not lines[0].startswith("# port"):
        problems.append("%s: no header line" % path)
        return ports
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4:
            problems.append("%s:%d: not read: %r" % (path, number, line))
            continue
        name, direction, setup, hold = fields
        values = []
        for value in (setup, hold):
            try:
                values.append(None if value == "-" else float(value))
            except ValueError:
                problems.append("%s:%d: not a slack: %r" % (path, number, value))
                values.append(None)
        ports[name] = (direction, values)
    if not ports:
        problems.append("%s: no port" % path)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full")
    parser.add_argument("view")
    parser.add_argument("--limit-ps", type=float, default=2.0)
    parser.add_argument("--untimed-hold", nargs="*", default=[])
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    problems = []
    full = read(args.full, problems)
    view = read(args.view, problems)
    if problems:
        print("view_compare %s: FAIL, not read:\n  %s" % (args.label, "\n  ".join(problems)))
        return 1

    findings = []
    worst = {0: (0.0, "-"), 1: (0.0, "-")}
    compared = 0
    for name in sorted(set(full) | set(view)):
        if name not in full or name not in view:
            findings.append("%s is a port on one side only" % name)
            continue
        if full[name][0] in ("power", "ground"):
            continue
        for index, check in ((0, "setup"), (1, "hold")):
            a, b = full[name][1][index], view[name][1][index]
            if a is None and b is None:
                continue
            if a is None or b is None:
                if check == "hold" and name in args.untimed_hold and b is None:
                    continue
                findings.append("%s: %s is timed %s only" % (name, check, "in the netlist" if b is None else "in the view"))
                continue
            compared += 1
            difference = b - a
            if abs(difference) > abs(worst[index][0]):
                worst[index] = (difference, name)
            if abs(difference) > args.limit_ps:
                findings.append("%s: %s slack %.2f ps in the netlist, %.2f ps in the view" % (name, check, a, b))
    if not compared:
        findings.append("no port slack was compared")
    verdict = "FAIL" if findings else "PASS"
    print("view_compare %s: %s, %d slacks compared; largest difference (view - netlist): setup %+.2f ps at %s, "
          "hold %+.2f ps at %s" % (args.label, verdict, compared, worst[0][0], worst[0][1], worst[1][0], worst[1][1]))
    for finding in findings[:20]:
        print("  " + finding)
    if len(findings) > 20:
        print("  and %d more" % (len(findings) - 20))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
