#!/usr/bin/env python3

import argparse
import re
import sys
from fnmatch import fnmatch

SLICE = "rpm_slice"
COLUMNS = 4
ROWS = 2
CHANNEL_LIMIT = 12.0        # um between neighbouring slices
EDGE_TOLERANCE = 1.0        # um from the die edge for a pin to count as on it
MIDDLE_SHARE = 0.5          # lookup pins within this centred share of the north edge

# Edge rules, first match binds. Slice instance u_sliceN sits in row N // 4, column N % 4,
# row 0 on the north side and column 0 on the west side.
CHANNEL_PATTERNS = ["dc_*"]
CHANNEL_EDGES = {"south": "east half", "east": "clear of the slices"}
SUPPLIES = ("VDD", "VSS")

# DEF 5.8 pin statement keywords
PIN_KEYWORDS = {
    "NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
    "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PORT", "LAYER", "POLYGON", "VIA",
    "COVER", "FIXED", "PLACED",
}
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
LAYER_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                         r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")


def pin_rules(channel_edge):
    return [
        ("lookup_pins", ["lk_*"], "north", "middle"),
        ("channel_pins", CHANNEL_PATTERNS, channel_edge, CHANNEL_EDGES[channel_edge]),
        ("west_pins", ["apb_*", "scan_*", "clk", "rst_n"], "west", None),
    ]


def matches(name, patterns):
    return any(fnmatch(name.split("[")[0], p) or fnmatch(name, p) for p in patterns)


def statements(text, section):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None, None
    items = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return int(match.group(1)), items


def read_units(text, problems):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        problems.append("no UNITS or DIEAREA line")
        return None, None
    scale = float(units.group(1))
    return scale, [int(v) / scale for v in die.groups()]


def read_port(name, text, scale, problems):
    shapes = [(m.group(1), [int(v) / scale for v in m.groups()[1:]]) for m in LAYER_SHAPE.finditer(text)]
    places = PLACEMENT.findall(text)
    if len(shapes) != len(re.findall(r"\+\s*LAYER\b", text)):
        problems.append("%s: a LAYER shape not read" % name)
    if len(places) != len(re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\b", text)):
        problems.append("%s: a placement not read" % name)
    if len(places) > 1:
        problems.append("%s: %d placements in one port" % (name, len(places)))
    if not places:
        return {"at": None, "orient": None, "shapes": shapes}
    x, y, orient = places[0]
    return {"at": (int(x) / scale, int(y) / scale), "orient": orient, "shapes": shapes}


def read_pins(text, scale, problems):
    count, items = statements(text, "PINS")
    if items is None:
        problems.append("no PINS section")
        return None
    pins = {}
    for item in items:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s", item)
        if not match:
            problems.append("pin line not read: %s" % item.splitlines()[0][:60])
            continue
        name = match.group(1)
        unknown = sorted(set(re.findall(r"\+\s*(\S+)", item)) - PIN_KEYWORDS)
        if unknown:
            problems.append("%s: + %s not read" % (name, " + ".join(unknown)))
            continue
        if re.search(r"\+\s*(POLYGON|VIA)\b", item):
            problems.append("%s: POLYGON and VIA shapes are not read" % name)
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        if direction and direction.group(1) not in DIRECTIONS:
            problems.append("%s: DIRECTION %s not read" % (name, direction.group(1)))
            continue
        parts = re.split(r"\+\s*PORT\b", item)
        ports = [read_port(name, part, scale, problems) for part in (parts[1:] if len(parts) > 1 else parts)]
        placed = [port for port in ports if port["at"]]
        pins[name] = {"direction": direction.group(1) if direction else None, "ports": ports,
                      "at": placed[0]["at"] if placed else None}
    if len(pins) != count:
        problems.append("PINS gives %d, %d read" % (count, len(pins)))
    return pins


def read_def(path, problems):
    text = open(path).read()
    scale, die = read_units(text, problems)
    if scale is None:
        return None
    design = {"die": die, "slices": {}, "pins": {}}

    count, items = statements(text, "COMPONENTS")
    if items is None:
        problems.append("no COMPONENTS section")
        return None
    for item in items:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            problems.append("component line not read: %s" % item.splitlines()[0][:60])
            continue
        if match.group(2) != SLICE:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not place:
            problems.append("%s is not placed" % match.group(1))
            continue
        design["slices"][match.group(1)] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))

    design["pins"] = read_pins(text, scale, problems)
    if design["pins"] is None:
        return None
    return design


def read_outline(path):
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    return None


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def check_slices(design, outline, report):
    slices = design["slices"]
    wanted = ["u_slice%d" % n for n in range(COLUMNS * ROWS)]
    problems = []
    missing = [n for n in wanted if n not in slices]
    extra = sorted(set(slices) - set(wanted))
    if missing or extra:
        problems.append("slices missing %s, unexpected %s" % (missing, extra))
    turned = ["%s is %s" % (n, slices[n][2]) for n in wanted if n in slices and slices[n][2] != "N"]
    problems.extend(turned)
    if problems:
        report.item("slices", False, "; ".join(problems))
        report.item("channels", False, "not measured, the slices are not a full grid")
        return

    # GRID
    width, height = outline
    columns = [[slices["u_slice%d" % (row * COLUMNS + column)] for row in range(ROWS)] for column in range(COLUMNS)]
    rows = [[slices["u_slice%d" % (row * COLUMNS + column)] for column in range(COLUMNS)] for row in range(ROWS)]
    for column, members in enumerate(columns):
        if max(m[0] for m in members) - min(m[0] for m in members) > 0.001:
            problems.append("column %d is not aligned in x" % column)
    for row, members in enumerate(rows):
        if max(m[1] for m in members) - min(m[1] for m in members) > 0.001:
            problems.append("row %d is not aligned in y" % row)
    for row in range(ROWS - 1):
        if not rows[row][0][1] > rows[row + 1][0][1]:
            problems.append("row %d is not north of row %d" % (row, row + 1))
    for column in range(COLUMNS - 1):
        if not columns[column][0][0] < columns[column + 1][0][0]:
            problems.append("column %d is not west of column %d" % (column, column + 1))
    report.item("slices", not problems, "; ".join(problems) or
                "%d slices in %d columns and %d rows, all R0, numbered west to east from the north row"
                % (COLUMNS * ROWS, COLUMNS, ROWS))

    # CHANNELS
    gaps = []
    for column in range(COLUMNS - 1):
        gaps.append(("between columns %d and %d" % (column, column + 1),
                     columns[column + 1][0][0] - (columns[column][0][0] + width)))
    for row in range(ROWS - 1):
        gaps.append(("between rows %d and %d" % (row, row + 1),
                     rows[row][0][1] - (rows[row + 1][0][1] + height)))
    bad = ["%s %.3f um" % (name, gap) for name, gap in gaps if not 0.0 <= gap <= CHANNEL_LIMIT]
    report.item("channels", not bad, "; ".join(bad) + ", limit 0 to %.0f um" % CHANNEL_LIMIT if bad else
                "widest %.3f um of %.0f um (%s)" % (max(g for _, g in gaps), CHANNEL_LIMIT,
                                                 ", ".join("%.3f" % g for _, g in gaps)))


def side_of(x, y, die):
    lx, ly, ux, uy = die
    distances = [("north", abs(y - uy)), ("south", abs(y - ly)), ("west", abs(x - lx)), ("east", abs(x - ux))]

    # A pin near a corner is within the tolerance of two edges, so it takes the nearer one.
    side, distance = min(distances, key=lambda entry: entry[1])
    return side if distance <= EDGE_TOLERANCE else "inside"


def y_extent(pin):
    port = pin["ports"][0]
    spans = []
    for layer, (x1, y1, x2, y2) in port["shapes"]:
        spans.append({"N": (y1, y2), "FN": (y1, y2), "S": (-y2, -y1), "FS": (-y2, -y1),
                      "W": (x1, x2), "FE": (x1, x2), "E": (-x2, -x1), "FW": (-x2, -x1)}[port["orient"]])
    if not spans:
        return None
    y = port["at"][1]
    return y + min(s[0] for s in spans), y + max(s[1] for s in spans)


def slice_rows(design, outline):
    return sorted({(place[1], place[1] + outline[1]) for place in design["slices"].values()})


def check_pins(design, outline, channel_edge, report):
    lx, ly, ux, uy = design["die"]
    width = ux - lx
    centre = (lx + ux) / 2.0
    rows = slice_rows(design, outline)
    signals = {n: p for n, p in design["pins"].items() if n not in SUPPLIES}
    rules = pin_rules(channel_edge)
    for label, patterns, edge, part in rules:
        names = sorted(n for n in signals if matches(n, patterns))
        if not names:
            report.item(label, False, "no pin matches %s" % " ".join(patterns))
            continue
        wrong = []
        for name in names:
            location = signals[name]["at"]
            if location is None:
                wrong.append("%s unplaced" % name)
                continue
            x, y = location
            side = side_of(x, y, design["die"])
            if side != edge:
                wrong.append("%s on the %s edge" % (name, side))
            elif part == "middle" and abs(x - centre) > MIDDLE_SHARE * width / 2.0:
                wrong.append("%s at x %.1f, outside the middle %.0f%% of the edge" % (name, x, 100 * MIDDLE_SHARE))
            elif part == "east half" and x < centre:
                wrong.append("%s at x %.1f, west of the centre %.1f" % (name, x, centre))
            elif part == "clear of the slices":
                wrong.extend(clearance(name, signals[name], rows))
        xs = [signals[n]["at"][0] for n in names if signals[n]["at"]]
        ys = [signals[n]["at"][1] for n in names if signals[n]["at"]]
        span = "no pin placed" if not xs else \
               ("x %.1f to %.1f" % (min(xs), max(xs))) if edge in ("north", "south") else \
               ("y %.1f to %.1f" % (min(ys), max(ys)))
        detail = "%d of %d pins misplaced: %s" % (len(wrong), len(names), "; ".join(wrong[:4])) if wrong else \
                 "%d pins on the %s edge%s, %s" % (len(names), edge, ", " + part if part else "", span)
        report.item(label, not wrong, detail)
        if label == "channel_pins" and edge == "east":
            check_channel_order(design, names, report)

    ruled = {n for n in signals if any(matches(n, patterns) for _, patterns, _, _ in rules)}
    stray = sorted(set(signals) - ruled)
    report.item("other_pins", not stray, "every signal pin has an edge rule" if not stray else
                "pins with no edge rule: %s" % ", ".join(stray[:6]))


def clearance(name, pin, rows):
    if len(pin["ports"]) != 1:
        return ["%s has %d ports" % (name, len(pin["ports"]))]
    extent = y_extent(pin)
    if extent is None:
        return ["%s has no LAYER shape" % name]
    low, high = extent
    beside = [row for row in rows if low < row[1] and high > row[0]]
    return ["%s at y %.3f to %.3f, beside a slice row (y %.3f to %.3f)" % (name, low, high, beside[0][0], beside[0][1])] \
        if beside else []


def check_channel_order(design, names, report):
    pins = design["pins"]
    off = [n for n in names if not pins[n]["at"] or side_of(pins[n]["at"][0], pins[n]["at"][1], design["die"]) != "east"]
    if off:
        report.item("channel_order", False, "not judged, %d of %d pins are not placed on the east edge"
                    % (len(off), len(names)))
        return
    along = sorted(names, key=lambda n: pins[n]["at"][1])
    problems = []

    # POSITIONS
    for first, second in zip(along, along[1:]):
        if pins[first]["at"][1] == pins[second]["at"][1]:
            problems.append("%s and %s both at y %.3f" % (first, second, pins[first]["at"][1]))

    # DIRECTION GROUPS
    for name in along:
        if pins[name]["direction"] is None:
            problems.append("%s has no DIRECTION" % name)
        elif pins[name]["direction"] not in ("INPUT", "OUTPUT"):
            problems.append("%s is %s" % (name, pins[name]["direction"]))
    runs = []
    for name in along:
        direction = pins[name]["direction"]
        if direction not in ("INPUT", "OUTPUT"):
            continue
        if runs and runs[-1][0] == direction:
            runs[-1][2] = name
        else:
            runs.append([direction, name, name])
    for direction in ("OUTPUT", "INPUT"):
        own = [run for run in runs if run[0] == direction]
        if len(own) > 1:
            problems.append("%s pins in %d runs (%s)" % (direction, len(own), ", ".join(
                "y %.3f to %.3f" % (pins[run[1]]["at"][1], pins[run[2]]["at"][1]) for run in own)))

    # BUS BITS
    buses = {}
    for position, name in enumerate(along):
        bit = re.match(r"(.+)\[(\d+)\]$", name)
        if bit:
            buses.setdefault(bit.group(1), []).append((position, int(bit.group(2)), name))
    senses = []
    for bus, bits in sorted(buses.items()):
        step = 1 if len(bits) < 2 or bits[1][1] > bits[0][1] else -1
        senses.append("%s %s" % (bus, "ascending" if step == 1 else "descending"))
        for (position, index, name), (next_position, next_index, next_name) in zip(bits, bits[1:]):
            if next_index != index + step:
                problems.append("%s follows %s" % (next_name, name))
                break
            if next_position != position + 1:
                problems.append("%s between %s and %s" % (along[position + 1], name, next_name))
                break

    order = ", then ".join("%s y %.3f to %.3f" % (run[0], pins[run[1]]["at"][1], pins[run[2]]["at"][1])
                           for run in runs)
    report.item("channel_order", not problems, "; ".join(problems[:6]) if problems else
                "%s, %s without gaps" % (order, " and ".join(senses) if senses else "no buses"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("slice_lef")
    parser.add_argument("--channel-edge", choices=sorted(CHANNEL_EDGES), default="south",
                        help="edge of the dc_* pins (east also checks their grouping and bit order)")
    args = parser.parse_args()
    report = Report()
    problems = []
    design = None
    outline = None
    try:
        design = read_def(args.top_def, problems)
    except OSError as error:
        problems.append(str(error))
    try:
        outline = read_outline(args.slice_lef)
        if outline is None:
            problems.append("no SIZE in %s" % args.slice_lef)
    except OSError as error:
        problems.append(str(error))
    report.item("read", not problems, "; ".join(problems[:4]) if problems else
                "%d slices and %d pins in %s, slice outline %.3f x %.3f um"
                % (len(design["slices"]), len(design["pins"]), args.top_def, outline[0], outline[1]))
    if design and outline:
        check_slices(design, outline, report)
        check_pins(design, outline, args.channel_edge, report)
    if report.failed:
        print("check_top_floorplan: FAIL (%s)" % ", ".join(report.failed))
        sys.exit(1)
    print("check_top_floorplan: PASS")


if __name__ == "__main__":
    main()
