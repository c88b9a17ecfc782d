#!/usr/bin/env python3
"""Side-by-side table of traced port paths from several timers' reports.

Each input is LABEL=FILE, a report with sections that start with '## TITLE' (flow/rpm_top/trace_report.tcl)
or '# trace CHECK_MODE_CORNER PORT' (scripts/flat_timing.tcl), each holding one path of report_checks in
full_clock_expanded form. For each path the table gives the launch and capture clock edges, the
reference (the reference register's clock arrival, or the mean where the delay was set against it), the
CRPR, the external delay, the data arrival, the required time and the slack. A section that holds no
path, or a path whose lines can't be read, fails the run.

  trace_table.py --path 'setup:dc_inv_addr[4]' LABEL=FILE ... > table.rst
"""
import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"


def means(text):
    """The mean clock arrival of clk at each corner, where the report's port delays count from it."""
    found = {}
    if not re.search(r"^# port delays: against the mean", text, re.M) and not re.search(r"^# mean ", text, re.M):
        return found
    for corner, value in re.findall(r"^mean clock arrival at (\S+): .*, " + NUMBER + r" ps over", text, re.M):
        found[corner] = float(value)
    for corner, value in re.findall(r"^# mean (\S+) clk " + NUMBER, text, re.M):
        found[corner] = float(value)
    return found


def sections(text):
    """Title and body of each path section."""
    found = {}
    title = None
    corner = None
    lines = []
    for line in text.splitlines():
        head = re.match(r"^## (setup|hold), (\S+): (.+)$", line) or \
            re.match(r"^# trace (setup|hold)_\S+_(\S+) (.+)$", line)
        if head or (line.startswith("#") and title is not None and not line.startswith("# port")):
            keep(found, title, lines, corner)
            title = f"{head.group(1)} {head.group(3)}" if head else None
            corner = head.group(2) if head else None
            lines = []
            continue
        if title is not None:
            lines.append(line)
    keep(found, title, lines, corner)
    return found


# Setup is read at the slow corner and hold at the fast one; a session with one corner calls it default.
JUDGED = {"setup": ("slow", "SS", "default"), "hold": ("fast", "FF", "default")}


def keep(found, title, lines, corner):
    if title is not None and corner in JUDGED[title.split()[0]]:
        found.setdefault(title, ("\n".join(lines), corner))


def read_path(body, mean=None):
    """Figures of one report_checks path; mean is the reference where the delays were set against it."""
    figures = {}
    start = re.search(r"Startpoint: (\S+)", body)
    end = re.search(r"Endpoint: (\S+)", body)
    if not start or not end:
        raise ValueError("no startpoint or endpoint")
    figures["start"], figures["end"] = start.group(1), end.group(1)
    rows = []
    for line in body.splitlines():
        # Cap Slew Delay Time Description, where cap and slew may be absent.
        match = re.match(r"^\s*(?:(?:-?\d+\.\d+)\s+){0,2}" + NUMBER + r"\s+" + NUMBER + r"\s+(.*)$", line)
        if match:
            text = re.sub(r"^[v^]\s+", "", match.group(3).strip())
            rows.append((float(match.group(1)), float(match.group(2)), text))
        else:
            match = re.match(r"^\s*" + NUMBER + r"\s+(data (?:arrival|required) time|slack \((?:MET|VIOLATED)\))", line)
            if match:
                rows.append((None, float(match.group(1)), match.group(2)))
    edges = [row for row in rows if row[2].startswith("clock ") and "edge" in row[2]]
    if len(edges) < 2:
        raise ValueError("no launch and capture clock edges")
    figures["launch_edge"], figures["capture_edge"] = edges[0][1], edges[1][1]
    capture_at = rows.index(edges[1])
    for delay, time, text in rows:
        if text.startswith("input external delay") or text.startswith("output external delay"):
            figures["external"] = delay
        elif text == "clock reconvergence pessimism":
            figures["crpr"] = delay
        elif text == "data arrival time":
            figures.setdefault("arrival", time)
        elif text == "data required time":
            figures.setdefault("required", time)
        elif text.startswith("slack"):
            figures["slack"] = time
    # The reference: the last clock pin before the input's external delay (launch side) or before the
    # capture side's uncertainty on an output path; none where the delay counts from the ideal edge.
    side = "input" if any(row[2].startswith("input external delay") for row in rows) else "output"
    if side == "input":
        part = rows[:next(i for i, row in enumerate(rows) if row[2].startswith("input external delay"))]
        edge = figures["launch_edge"]
    else:
        part = rows[capture_at:next(i for i, row in enumerate(rows) if row[2] == "clock uncertainty")]
        edge = figures["capture_edge"]
    pins = [row for row in part if re.search(r"/CLK\b|/CLK \(", row[2]) or "(propagated)" in row[2]]
    if pins and pins[-1][1] - edge != 0.0:
        figures["reference"] = pins[-1][1] - edge
    elif mean is not None:
        figures["reference"] = mean
    else:
        raise ValueError("no reference register and no mean in the report")
    figures["side"] = side
    for key in ("external", "crpr", "arrival", "required", "slack"):
        if key not in figures:
            raise ValueError(f"no {key} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="LABEL=FILE")
    parser.add_argument("--path", action="append", required=True, help="setup:PORT or hold:PORT, as titled")
    args = parser.parse_args()
    args.path = [path.replace(":", " ", 1) for path in args.path]
    failed = False
    out = [".. list-table::", "   :header-rows: 1", "", "   * - Path", "     - Timer and reading",
           "     - Edges (launch, capture)", "     - Reference (ps after the edge)", "     - CRPR", "     - External delay", "     - Data arrival",
           "     - Required", "     - Slack"]
    for title in args.path:
        for item in args.reports:
            label, _, name = item.partition("=")
            with open(name) as handle:
                text = handle.read()
            found = sections(text)
            if title not in found:
                continue
            body, corner = found[title]
            try:
                path = read_path(body, means(text).get(corner))
            except (ValueError, StopIteration) as error:
                print(f"trace_table: {name}: {title}: {error}", file=sys.stderr)
                failed = True
                continue
            name = title if not title.split()[1].startswith("worst") else \
                f"{title} ({path['start']} to {path['end']})"
            out += [f"   * - {name}", f"     - {label}",
                    f"     - {path['launch_edge']:.1f}, {path['capture_edge']:.1f}", f"     - {path['reference']:.1f}",
                    f"     - {path['crpr']:.1f}", f"     - {path['external']:.1f}", f"     - {path['arrival']:.1f}",
                    f"     - {path['required']:.1f}", f"     - {path['slack']:.1f}"]
    for title in args.path:
        if not any(line.startswith(f"   * - {title}") for line in out):
            print(f"trace_table: no report holds '{title}'", file=sys.stderr)
            failed = True
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
