#!/usr/bin/env python3
"""Adds the static IR drop of the slice and of the top on each rail, from their sign-off reports.

The specification's limit of 3% per rail is shared between the levels, since their drops add: the
slice's worst drop and the top's worst drop on the same rail must stay within it together. Each
report.json must hold the ir check with one drop/RAIL item per rail; a missing check, rail or an
item that is not read fails.
"""

import argparse
import json
import re
import sys


def drops(path, problems):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.append("%s not read: %s" % (path, error))
        return {}
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        problems.append("%s: no passed ir check" % path)
        return {}
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match or not value:
            problems.append("%s: item not read: %s" % (path, item.get("name")))
            continue
        found[match.group(1)] = float(value.group(1))
    if not found:
        problems.append("%s: no drop items" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()
    problems = []
    slice_drops = drops(args.slice_report, problems)
    top_drops = drops(args.top_report, problems)
    rails = sorted(set(slice_drops) | set(top_drops))
    failed = bool(problems)
    for problem in problems:
        print("FAIL read: %s" % problem)
    for rail in rails:
        if rail not in slice_drops or rail not in top_drops:
            print("FAIL %s: not in both reports" % rail)
            failed = True
            continue
        total = slice_drops[rail] + top_drops[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print("%s %s: slice %.3f%% + top %.3f%% = %.3f%% (at most %.1f%%)"
              % (verdict, rail, slice_drops[rail], top_drops[rail], total, args.limit))
    print("ir_levels: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
