import argparse
import bisect
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SINKS = ("SDFHx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_R")
BUFFER_SETTINGS = ("clock_buffers", "clock_root_buffer", "capture_buffer", "schedule_driver", "schedule_delay",
                   "spine_buffer", "spine_pin_buffer", "balance_delay")
SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")

os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")


def libraries(corner):
    script = f"source {{{ROOT / 'flow' / 'lib' / 'platform.tcl'}}}\nputs [join [corner_libraries {corner}] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit(f"clock_slew_limit: flow/lib/platform.tcl gave no {corner} libraries: {result.stderr.strip()}")
    return [Path(line) for line in result.stdout.split()]


def clock_buffers():
    found = set()
    for path in sorted((ROOT / "flow").glob("*/clock.tcl")):
        for setting in BUFFER_SETTINGS:
            for value in re.findall(rf"^set {setting} (\{{[^}}]*\}}|\S+)", path.read_text(), re.M):
                found.update(value.strip("{}").split())
    if not found:
        sys.exit("clock_slew_limit: flow/*/clock.tcl name no clock buffers")
    return sorted(found)


# liberty groups: (kind, name, attributes, children)

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(words, index):
    kind = words[index]
    arguments = []
    index += 2
    while words[index] != ")":
        if words[index] != ",":
            arguments.append(words[index].strip('"'))
        index += 1
    index += 2
    attributes = {}
    children = []
    while words[index] != "}":
        name = words[index]
        if words[index + 1] == ":":
            attributes[name] = words[index + 2].strip('"')
            index += 4 if words[index + 3] == ";" else 3
        elif words[index + 1] == "(":
            end = words.index(")", index)
            if words[end + 1] == "{":
                child, index = parse_group(words, index)
                children.append(child)
            else:
                attributes[name] = [word.strip('"') for word in words[index + 2:end] if word != ","]
                index = end + (2 if words[end + 1] == ";" else 1)
        else:
            index += 1
    return (kind, arguments[0] if arguments else "", attributes, children), index + 1


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def cell_groups(names, corner):
    wanted = set(names)
    found = {}
    for library in libraries(corner):
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for name in list(wanted):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            words = tokens(text[start:text.index("\n  }\n", start) + 4])
            found[name], _ = parse_group(words, 0)
            wanted.discard(name)
    if wanted:
        sys.exit(f"clock_slew_limit: no {corner} library holds {', '.join(sorted(wanted))}")
    return found


def interpolate(axis, values, point):
    position = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (point - low) / (high - low)


# sequencing window: worst setup plus worst hold over every data pin, arc
# and data slew, against the clock pin's slew

def window_rows(cell):
    setup = {}
    hold = {}
    axis = None
    for pin in (child for child in cell[3] if child[0] == "pin"):
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type")
            if kind not in SETUP_TYPES + HOLD_TYPES:
                continue
            side = setup if kind in SETUP_TYPES else hold
            for table in (child for child in timing[3] if child[0] in ("rise_constraint", "fall_constraint")):
                if "index_2" not in table[2]:
                    continue
                axis = [float(value) for value in table[2]["index_2"][0].split(",")]
                for row_index, row in enumerate(numbers(table[2]["values"])):
                    key = (pin[1], row_index)
                    side[key] = [max(old, new) for old, new in zip(side.get(key, row), row)]
    if not setup or not hold:
        sys.exit(f"clock_slew_limit: {cell[1]} has no setup and hold tables against its clock")
    rows = []
    for pin, row_index in setup:
        if (pin, row_index) in hold:
            rows.append([s + h for s, h in zip(setup[pin, row_index], hold[pin, row_index])])
    return axis, rows


def buffer_delay(cell, load):
    for pin in (child for child in cell[3] if child[0] == "pin"):
        for timing in (child for child in pin[3] if child[0] == "timing"):
            tables = [child for child in timing[3] if child[0] in ("cell_rise", "cell_fall")]
            if not tables:
                continue
            slews = [float(value) for value in tables[0][2]["index_1"][0].split(",")]
            loads = [float(value) for value in tables[0][2]["index_2"][0].split(",")]
            delays = [[interpolate(loads, row, load) for row in numbers(table[2]["values"])] for table in tables]
            return slews, [max(values) for values in zip(*delays)]
    sys.exit(f"clock_slew_limit: {cell[1]} has no delay tables")


def growth(axis, values, present, slew):
    return interpolate(axis, values, slew) - interpolate(axis, values, present)


def main():
    parser = argparse.ArgumentParser(description="clock-path slew limits from the sinks' setup and hold tables and the clock buffers' delays")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--baseline", type=float, help="the worst sink clock-pin slew of the routed trees at the corner, in ps")
    parser.add_argument("--growth", type=float, default=10.0, help="allowed growth in ps of a sink's window and of a buffer stage's delay")
    parser.add_argument("--load", type=float, default=11.52, help="buffer load in fF")
    arguments = parser.parse_args()

    buffers = clock_buffers()
    cells = cell_groups(list(SINKS) + buffers, arguments.corner)
    windows = {name: window_rows(cells[name]) for name in SINKS}
    delays = {name: buffer_delay(cells[name], arguments.load) for name in buffers}
    axis = next(iter(windows.values()))[0]

    print(f"# {arguments.corner}: sequencing window (worst setup plus worst hold, ps, worst data slew) against clock slew")
    print("cell\t" + "\t".join(f"{slew:g}" for slew in axis))
    for name, (cell_axis, rows) in windows.items():
        worst = [max(column) for column in zip(*rows)]
        print(name + "\t" + "\t".join(f"{value:.1f}" for value in worst))
    print(f"# {arguments.corner}: buffer delay (worst edge, ps, {arguments.load:g} fF) against input slew")
    print("cell\t" + "\t".join(f"{slew:g}" for slew in axis))
    for name, (slews, values) in delays.items():
        print(name + "\t" + "\t".join(f"{interpolate(slews, values, slew):.1f}" for slew in axis))

    if arguments.baseline is None:
        return
    baseline = arguments.baseline
    slews = [slew for slew in axis if slew >= baseline]
    cell_growth = {name: [max(growth(cell_axis, row, baseline, slew) for row in rows) for slew in slews]
                   for name, (cell_axis, rows) in windows.items()}
    cell_growth.update({name: [growth(delay_axis, values, baseline, slew) for slew in slews]
                        for name, (delay_axis, values) in delays.items()})
    print(f"# growth in ps over the value at {baseline:g} ps, windows of the sinks and delays of the buffers")
    print("cell\t" + "\t".join(f"{slew:g}" for slew in slews))
    for name, values in cell_growth.items():
        print(name + "\t" + "\t".join(f"{value:.1f}" for value in values))
    print(f"# limit: the largest table slew at which no sink window and no buffer stage grows by more than {arguments.growth:g} ps")
    limit = None
    for index, slew in enumerate(slews):
        largest = max(cell_growth, key=lambda name: cell_growth[name][index])
        print(f"{slew:g}\t{cell_growth[largest][index]:.1f}\t{largest}")
        if cell_growth[largest][index] > arguments.growth:
            break
        limit = slew
    if limit is None:
        sys.exit(f"clock_slew_limit: no table slew from {baseline:g} ps keeps the growth within {arguments.growth:g} ps")
    print(f"LIMIT {limit:g}")

if __name__ == "__main__":
    main()
