"""Folds the level's derates and slew limits into a timing view that write_timing_model wrote."""
import argparse
import bisect
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_ARCS = {"rising_edge"}
KEPT = {"min_clock_tree_path", "max_clock_tree_path"}
TOLERANCE = 0.05


def groups(lines):
    """(pin name, first line, last line) of each timing() group in a pin"""
    pin = None
    depth = 0
    start = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            if pin is None:
                raise SystemExit(f"line {number + 1}: timing group outside a pin")
            start = number
            depth = 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                yield pin, start, number
                start = None


def attribute(block, name):
    match = re.search(rf'\b{name}\s*:\s*"?([^";]+)"?\s*;', "".join(block))
    if not match:
        raise SystemExit(f"timing group without {name}: {''.join(block)[:200]}")
    return match.group(1).strip()


def read_arcs(path):
    lines = open(path).read().splitlines(keepends=True)
    arcs = []
    for pin, first, last in groups(lines):
        block = lines[first:last + 1]
        kind = attribute(block, "timing_type")
        if kind in KEPT:
            continue
        if kind not in CHECKS and kind not in OUTPUT_ARCS:
            raise SystemExit(f"{path}: pin {pin} has a {kind} arc, which the view generator does not handle")
        arcs.append((pin, attribute(block, "related_pin"), kind, first, last))
    if not arcs:
        raise SystemExit(f"{path}: no check or clock-to-output arcs")
    return lines, arcs


def list_arcs(arguments):
    _, arcs = read_arcs(arguments.view)
    seen = set()
    for pin, clock, kind, _, _ in arcs:
        row = ("check" if kind in CHECKS else "output", pin, clock)
        if row not in seen:
            seen.add(row)
            print("\t".join(row))


def read_measured(path):
    measured = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[0] not in ("check", "output", "transition"):
            raise SystemExit(f"{path}:{number}: unparsed line {line.strip()!r}")
        kind, pin, clock, check, edge, derated, raw = fields
        measured[(kind, pin, clock, check, edge)] = (float(derated), None if raw == "-" else float(raw))
    if not measured:
        raise SystemExit(f"{path}: no measurements")
    return measured


def lookup(measured, key):
    if key not in measured:
        raise SystemExit(f"no measurement for {' '.join(key)}")
    return measured[key]


def replace_values(block, table, change):
    """apply change to every number in the values() of the named table"""
    text = "".join(block)
    pattern = re.compile(rf"({table}\([^)]*\)\s*\{{.*?values\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"timing group without a {table} table: {text[:200]}")
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{change(float(number.group(0))):.5f}", match.group(2))
    return text[:match.start(2)] + numbers + text[match.end(2):]


def at_load(text, table, load):
    match = re.search(rf'{table}\([^)]*\)\s*\{{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', text, re.S)
    if not match:
        raise SystemExit(f"no load-indexed {table} table: {text[:200]}")
    index = [float(value) for value in match.group(1).split(",")]
    values = [float(value) for value in match.group(2).split(",")]
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


def table_values(text, table):
    match = re.search(rf'{table}\([^)]*\)\s*\{{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', text, re.S)
    if not match:
        raise SystemExit(f"no load-indexed {table} table: {text[:200]}")
    return [float(value) for value in match.group(1).split(",")], [float(value) for value in match.group(2).split(",")]


def fitted(text, table, points, hold_below):
    """the table moved by the difference to measured (load, value) points,
    which is interpolated between them and extended beyond them in a straight
    line; below the first point it is held when hold_below is set; the points'
    loads join the table's index"""
    points = sorted((load, value - at_load(text, table, load)) for load, value in points)
    index, values = table_values(text, table)

    def shift(load):
        if load <= points[0][0] and hold_below:
            return points[0][1]
        place = min(max(bisect.bisect_left([point[0] for point in points], load), 1), len(points) - 1)
        (low, low_shift), (high, high_shift) = points[place - 1], points[place]
        return low_shift + (high_shift - low_shift) * (load - low) / (high - low)

    # The shift bends at each measured load, while a parent interpolates only
    # between the table's loads, so the measured loads are added to them and
    # the view gives the measured value at each.
    loads = sorted(set(index) | {load for load, _ in points if min(abs(load - other) for other in index) > 1e-4})
    moved = [at_load(text, table, load) + shift(load) for load in loads]
    # A transition continued downward below the lowest load can fall to
    # nothing (a top output's early fall did); it is held there instead.
    if "transition" in table and min(moved) <= 0 and not hold_below:
        return fitted(text, table, [(load, value + at_load(text, table, load)) for load, value in points], True)
    if "transition" in table and min(moved) <= 0:
        raise SystemExit(f"the fitted {table} falls to {min(moved):.3f} ps: {text[:200]}")
    match = re.search(rf'({table}\([^)]*\)\s*\{{\s*index_1\(")([^"]+)("\);\s*values\(")([^"]+)', text, re.S)
    return (text[:match.start(2)] + ", ".join(f"{load:.5f}" for load in loads) + match.group(3)
            + ",".join(f"{value:.5f}" for value in moved) + text[match.end(4):])


def pin_capacitances(lines):
    found = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
        if match and pin is not None and pin not in found:
            found[pin] = float(match.group(1))
    return found


def fold(arguments):
    lines, arcs = read_arcs(arguments.view)
    measured = read_measured(arguments.measured)
    capacitances = pin_capacitances(lines)
    if len(set(arguments.output_loads)) < 2:
        raise SystemExit("the outputs are fitted between two loads at least")
    worst_mismatch = 0.0
    compared = 0
    edits = {}
    for pin, clock, kind, first, last in arcs:
        block = lines[first:last + 1]
        if kind in CHECKS:
            check = CHECKS[kind]
            text = "".join(block)
            for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                found = re.search(rf"{table}\([^)]*\)\s*\{{\s*values\(\"([^\"]+)\"\)", text, re.S)
                if not found:
                    continue
                written = float(found.group(1))
                derated, raw = lookup(measured, ("check", pin, clock, check, edge))
                compared += raw is not None
                raw = written if raw is None else raw
                worst_mismatch = max(worst_mismatch, abs(written - raw))
                if abs(written - raw) > TOLERANCE:
                    raise SystemExit(f"{pin} {check} {edge} to {clock}: measured {raw:.3f} without derates, "
                                     f"the view has {written:.3f}")
                text = replace_values([text], table, lambda value, derated=derated: derated)
            edits[first] = (last, text)
        else:
            # The model's tables hold the driving cell's delay and transition
            # at the load, without the partition's wire to the pin, so both
            # are fitted to the pin's measured values. The parent looks them
            # up at its load plus the pin's own capacitance, and derates the
            # delays by the level's own factors, so the delays are divided by
            # them. Below the lowest load the late shift is held, as the wire
            # adds less there.
            if pin not in capacitances:
                raise SystemExit(f"{arguments.view}: output {pin} states no capacitance")
            tables = {}
            for bound, derate in (("max", arguments.late_derate), ("min", arguments.early_derate)):
                text = "".join(block)
                for edge in ("rise", "fall"):
                    loads = [load + capacitances[pin] for load in arguments.output_loads]
                    delays = [lookup(measured, ("output", pin, clock, f"{bound}@{load:g}", edge))[0] / derate
                              for load in arguments.output_loads]
                    transitions = [lookup(measured, ("transition", pin, clock, f"{bound}@{load:g}", edge))[0]
                                   for load in arguments.output_loads]
                    text = fitted(text, f"cell_{edge}", zip(loads, delays), bound == "max")
                    text = fitted(text, f"{edge}_transition", zip(loads, transitions), bound == "max")
                tables[bound] = text
            late, early = tables["max"], tables["min"]
            # STA merges timing groups that it finds equal, so the early one
            # is told apart by an SDF condition of its own
            early = re.sub(r"(timing_type\s*:\s*\w+\s*;\n)", r'\1        sdf_cond : "early";\n', early, count=1)
            edits[first] = (last, late + early)
    limits = dict(item.split("=") for item in arguments.clock_transition)
    pin = None
    limited = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if pin is not None and re.match(r"\s*direction\s*:\s*input\s*;", line):
            limit = limits.get(pin, arguments.data_transition)
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{line}{indent}max_transition : {float(limit):.5f};\n"
            limited += 1
            pin = None
        # the fit holds up to the largest load measured
        if pin in capacitances and re.match(r"\s*direction\s*:\s*output\s*;", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{line}{indent}max_capacitance : {capacitances[pin] + max(arguments.output_loads):.5f};\n"
            pin = None
    if limited == 0 or any(name not in {match for match in re.findall(r'pin\("([^"]+)"\)', "".join(lines))} for name in limits):
        raise SystemExit(f"{arguments.view}: the input pins or clock ports {', '.join(limits)} were not found")
    output = []
    number = 0
    while number < len(lines):
        if number in edits:
            last, text = edits[number]
            output.append(text)
            number = last + 1
        else:
            output.append(lines[number])
            number += 1
    with open(arguments.out, "w") as stream:
        stream.write("".join(output))
    print(f"view_arcs: {len(arcs)} arcs folded, {compared} of write_timing_model's check values reproduced within "
          f"{worst_mismatch:.3f} ps")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("arcs", help="list the arcs to measure")
command.add_argument("view")
command.set_defaults(run=list_arcs)
command = commands.add_parser("fold", help="write the view with the measured derated values")
command.add_argument("view")
command.add_argument("measured")
command.add_argument("out")
command.add_argument("--early-derate", required=True, type=float, help="the parent's early cell derate")
command.add_argument("--late-derate", required=True, type=float, help="the parent's late cell derate")
command.add_argument("--output-loads", required=True, type=float, nargs="+", help="the loads that the outputs were measured at, fF")
command.add_argument("--data-transition", required=True, help="the input transition limit of the data pins, ps")
command.add_argument("--clock-transition", action="append", default=[], metavar="PORT=PS",
                     help="the input transition limit of a clock port")
command.set_defaults(run=fold)
arguments = parser.parse_args()
arguments.run(arguments)
