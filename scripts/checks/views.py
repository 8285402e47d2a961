import argparse
import bisect
import math
import re
import statistics
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import common

MODES = {"func": 0, "shift": 1}
# The view and the flat design are timed on the same top parasitics with the
# same delay calculator, but the view looks its tables up at the slew and
# load the top gives its pins, so one path may differ by a few tenths of a
# picosecond between the two. A view is optimistic only past 0.5 ps.
TOLERANCE_PS = 0.5
# flat sessions of the routed top take about 2 minutes each at 4 threads
SESSIONS_AT_ONCE = 3
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
ARC_TYPES = {"rising_edge"}
IGNORED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.lists = {}
        self.children = []

    def inherited(self, attribute):
        group = self
        while group is not None:
            if attribute in group.attributes:
                return group.attributes[attribute]
            group = group.parent
        return None


def read_liberty(path):
    path = common.existing(path, "timing view")
    text = re.sub(r"\\\s*\n", " ", path.read_text())
    root = Group("file", "", None)
    group = root
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if group.parent is None:
                raise common.CannotRun(f"{path} line {number}: a brace closes no group")
            group = group.parent
            continue
        found = GROUP.match(line)
        if found:
            child = Group(found[1], found[2], group)
            group.children.append(child)
            group = child
            continue
        found = COMPLEX.match(line)
        if found:
            group.lists[found[1]] = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", found[2])]
            continue
        found = SIMPLE.match(line)
        if found:
            group.attributes[found[1]] = found[2].strip()
            continue
        raise common.CannotRun(f"{path} line {number} is not read: {line}")
    if group is not root:
        raise common.CannotRun(f"{path} ends inside a group")
    cells = [child for library in root.children for child in library.children if child.kind == "cell"]
    if len(cells) != 1:
        raise common.CannotRun(f"{path} holds {len(cells)} cells, not one")
    return cells[0]


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        else:
            yield from pins(child)


def lookup(path, pin, table, load):
    values = table.lists.get("values")
    index = table.lists.get("index_1")
    if not values:
        raise common.CannotRun(f"{path}: {pin.name} {table.kind} has no values")
    if table.name == "scalar" or len(values) == 1:
        return values[0]
    if not index or len(index) != len(values):
        raise common.CannotRun(f"{path}: {pin.name} {table.kind} is not a one-dimensional table")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


class View:
    """Clock pins, input checks by pin, clock, check and data transition, and
    clock-to-output delays by pin, clock and output transition, each a list
    with one entry for every arc."""

    def __init__(self, path, load=None):
        self.path = Path(path)
        cell = read_liberty(path)
        self.name = cell.name
        self.clocks = set()
        self.data = set()
        self.supplies = set()
        self.checks = {}
        self.delays = {}
        for pin in pins(cell):
            if pin.name in ("VDD", "VSS"):
                self.supplies.add(pin.name)
                continue
            if pin.attributes.get("clock") == "true":
                self.clocks.add(pin.name)
            else:
                self.data.add(pin.name)
            for timing in (child for child in pin.children if child.kind == "timing"):
                kind = timing.attributes.get("timing_type")
                clock = timing.attributes.get("related_pin")
                tables = {child.kind: child for child in timing.children}
                if kind in IGNORED_TYPES:
                    continue
                if kind in CHECK_TYPES:
                    for transition in ("rise", "fall"):
                        table = tables.get(f"{transition}_constraint")
                        if table is None:
                            continue
                        if table.name != "scalar":
                            raise common.CannotRun(f"{path}: {pin.name} {kind} to {clock} is a table, only scalar checks are read")
                        self.checks.setdefault((pin.name, clock, CHECK_TYPES[kind], transition), []).append(table.lists["values"][0])
                elif kind in ARC_TYPES:
                    if load is None:
                        continue
                    for transition in ("rise", "fall"):
                        table = tables.get(f"cell_{transition}")
                        if table is None:
                            raise common.CannotRun(f"{path}: {pin.name} {kind} from {clock} has no cell_{transition}")
                        # the parent adds the pin's own capacitance to its load
                        if "capacitance" not in pin.attributes:
                            raise common.CannotRun(f"{path}: {pin.name} states no capacitance")
                        own = float(pin.attributes["capacitance"])
                        self.delays.setdefault((pin.name, clock, transition), []).append(lookup(path, pin, table, load + own))
                else:
                    raise common.CannotRun(f"{path}: {pin.name} has a {kind} arc, which the check does not read")
        if not self.data:
            raise common.CannotRun(f"{path} has no data pins")


def number(value, where):
    if value == "INF":
        return math.inf
    try:
        return float(value)
    except ValueError:
        raise common.CannotRun(f"{where}: {value!r} is not a number")


def lines(output, tag, fields, where):
    found = []
    for line in output.splitlines():
        if line.startswith(tag + "\t"):
            parts = line.split("\t")[1:]
            if len(parts) != fields:
                raise common.CannotRun(f"{where}: {line!r} has {len(parts)} fields, not {fields}")
            found.append(parts)
    if not found:
        raise common.CannotRun(f"{where} printed no {tag} line")
    return found


def in_parallel(jobs):
    with ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        futures = {key: pool.submit(job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def mode_sdc(design, mode):
    return common.existing(common.ROOT / "constraints" / f"{design.top}.{mode}.sdc", "constraints")


# partition views against the flat design at the partition's pins

def reference_pins(output, where):
    """The register each clock's port delays count from; one per clock."""
    used = {}
    for line in output.splitlines():
        if line.startswith("REFERENCE\t"):
            parts = line.split("\t")
            if len(parts) != 3:
                raise common.CannotRun(f"{where}: {line!r} is not clock and register")
            if used.setdefault(parts[1], parts[2]) != parts[2]:
                raise common.CannotRun(f"{where}: the port delays of {parts[1]} count from {used[parts[1]]} and {parts[2]}")
    return used


def slacks(output, where):
    table = {}
    for pin, direction, count, setup, hold in lines(output, "PIN", 5, where):
        if direction not in ("input", "output"):
            raise common.CannotRun(f"{where}: {pin} has direction {direction}")
        table[pin] = (direction, {"setup": number(setup, where), "hold": number(hold, where)})
    return table


def partition_views(results, arguments, design, views):
    if "dcu_channel" not in design.netlists or design.top not in design.parasitics:
        raise common.CannotRun("the partition check needs the top's and the partition's netlists and parasitics")
    top_only = argparse.Namespace(db=None, netlist=[f"{design.top}={design.netlists[design.top]}"],
                                  parasitics=[f"{design.top}={design.parasitics[design.top]}"], estimate=False,
                                  sdc=None, corners=design.corners)
    on_view = common.Design(top_only)

    def pair(mode, corner):
        sdc = mode_sdc(design, mode)
        outputs = {}
        references = ""
        given = {}
        for side, timed, library in (("view", on_view, views[corner].path), ("flat", design, "")):
            outputs[side] = timed.session("views.tcl", corner, sdc=sdc, log=common.SCRATCH / design.name / f"views-pins-{side}-{mode}-{corner}.log",
                                          extra={"VIEWS_TASK": "pins", "VIEWS_LIBRARY": str(library), "VIEWS_REFERENCES": references})
            used = reference_pins(outputs[side], f"the {side} session in {mode} at {corner}")
            if side == "view":
                references = " ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in used.items())
                given = used
            elif used != given:
                raise common.CannotRun(f"the flat session in {mode} at {corner} timed the ports from other registers than the view session")
        return outputs

    found = in_parallel({(mode, corner): (lambda mode=mode, corner=corner: pair(mode, corner))
                         for mode in arguments.modes for corner in design.corners})
    outputs = {(mode, corner, side): output for (mode, corner), sides in found.items() for side, output in sides.items()}
    for mode in arguments.modes:
        for corner in design.corners:
            view = slacks(outputs[mode, corner, "view"], f"the view session in {mode} at {corner}")
            view = {pin: value for pin, value in view.items() if pin.split("/")[-1] not in views[corner].supplies}
            flat = slacks(outputs[mode, corner, "flat"], f"the flat session in {mode} at {corner}")
            if set(view) != set(flat):
                raise common.CannotRun(f"{mode} at {corner}: the view and flat sessions name different partition pins, "
                                       f"e.g. {sorted(set(view) ^ set(flat))[0]}")
            clock_pins = [pin for pin in view if pin.split("/")[-1] in views[corner].clocks]
            data_pins = sorted(pin for pin in view if pin not in clock_pins)
            unknown = [pin for pin in data_pins if pin.split("/")[-1] not in views[corner].data]
            if unknown:
                raise common.CannotRun(f"{unknown[0]} is not a pin of {views[corner].path}")
            if not data_pins:
                raise common.CannotRun(f"{mode} at {corner}: no partition data pins were timed")
            for check in ("setup", "hold"):
                compared, optimistic, only_view, neither = [], [], 0, 0
                for pin in data_pins:
                    view_slack, flat_slack = view[pin][1][check], flat[pin][1][check]
                    if math.isinf(view_slack) and math.isinf(flat_slack):
                        neither += 1
                    elif math.isinf(flat_slack):
                        only_view += 1
                    else:
                        if not math.isinf(view_slack):
                            compared.append(flat_slack - view_slack)
                        if view_slack - flat_slack > TOLERANCE_PS:
                            optimistic.append((view_slack - flat_slack, pin, view_slack, flat_slack, view[pin][0]))
                if not compared:
                    raise common.CannotRun(f"{check} in {mode} at {corner}: no partition pin is timed both ways")
                results.note(f"dcu_channel {check} in {mode} at {corner}: {len(compared)} pins compared, {len(optimistic)} optimistic, "
                             f"pessimism median {statistics.median(compared):.1f} ps, largest {max(compared):.1f} ps "
                             f"({neither} unconstrained both ways, {only_view} constrained on the view only, "
                             f"{len(clock_pins)} clock pins left out)")
                for excess, pin, view_slack, flat_slack, direction in sorted(optimistic, reverse=True)[:arguments.show]:
                    shown = "unconstrained" if math.isinf(view_slack) else f"{view_slack:.1f} ps"
                    results.note(f"  {check} {mode} {corner} {direction} {pin}: view {shown}, flat {flat_slack:.1f} ps")
                worst = max((excess for excess, *_ in optimistic), default=max(-value for value in compared))
                total = len(compared) + sum(math.isinf(pin[2]) for pin in optimistic)
                results.item(f"dcu_channel/{mode}/{corner}/{check}", not optimistic,
                             f"{len(optimistic)}/{total}_optimistic_worst_{'inf' if math.isinf(worst) else common.ps(worst)}",
                             f"view-flat<={TOLERANCE_PS}ps")


# the top's view against the top's own margins at its ports

def output_load(design):
    for path in common.sdc_files(design.sdc):
        found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", path.read_text(), re.M)
        if found:
            return float(found[1])
    raise common.CannotRun(f"{design.sdc} sets no load on all outputs")


def global_derates(design):
    """the early and late cell derates that a parent applies to the view's arcs, the level's own"""
    for path in common.sdc_files(design.sdc):
        text = path.read_text()
        early = re.search(r"^set_timing_derate -early ([\d.]+)$", text, re.M)
        late = re.search(r"^set_timing_derate -late ([\d.]+)$", text, re.M)
        if early and late:
            return float(early[1]), float(late[1])
    raise common.CannotRun(f"{design.sdc} sets no global early and late derates")


def top_views(results, arguments, design, views):
    jobs = {}
    for mode in arguments.modes:
        for corner in design.corners:
            log = common.SCRATCH / design.name / f"views-ports-{mode}-{corner}.log"
            jobs[mode, corner] = (lambda corner=corner, mode=mode, log=log:
                                  design.session("views.tcl", corner, log=log,
                                                 extra={"VIEWS_TASK": "ports", "VIEWS_LIBRARY": "", "VIEWS_REFERENCES": "",
                                                        "VIEWS_SCAN_EN": str(MODES[mode]), "VIEWS_LOAD": str(arguments.load)}))
    outputs = in_parallel(jobs)
    for mode in arguments.modes:
        for corner in design.corners:
            view = views[corner]
            where = f"the ports session in {mode} at {corner}"
            output = outputs[mode, corner]
            short = {"setup": [], "hold": [], "min": [], "max": []}
            counts = {kind: 0 for kind in short}
            pessimism = {kind: [] for kind in short}
            for clock, check, low, high, ends in lines(output, "OFFSET", 5, where):
                if number(high, where) - number(low, where) > 0.01:
                    raise common.CannotRun(f"{where}: the {check} paths from the ports to {clock} give slack offsets "
                                           f"{low} to {high}, so the ports' slack does not give their margin")
            for port, clock, check, transition, margin in lines(output, "INPUT", 5, where):
                if port not in view.data:
                    raise common.CannotRun(f"{where}: input {port} is not a pin of {view.path}")
                margin = number(margin, where)
                counts[check] += 1
                values = view.checks.get((port, clock, check, transition))
                value = max(values) if values else -math.inf
                if values:
                    pessimism[check].append(value - margin)
                if value < margin - TOLERANCE_PS:
                    short[check].append((margin - value, f"{port} {transition} to {clock}: view "
                                         f"{'none' if values is None else f'{value:.1f} ps'}, design {margin:.1f} ps"))
            excepted = sorted(line.split("\t")[1] for line in output.splitlines() if line.startswith("EXCEPTION\t"))
            if excepted:
                results.note(f"dcu_top in {mode} at {corner}: {len(excepted)} inputs are timed under a path exception "
                             f"and not compared: {' '.join(excepted)}")
            for port, clock, min_max, transition, arrival, startpoint in lines(output, "OUTPUT", 6, where):
                if port not in view.data:
                    raise common.CannotRun(f"{where}: output {port} is not a pin of {view.path}")
                arrival = number(arrival, where)
                counts[min_max] += 1
                values = view.delays.get((port, clock, transition))
                if values is None:
                    short[min_max].append((math.inf, f"{port} {transition} from {clock}: no arc on the view, design {arrival:.1f} ps"))
                    continue
                value = min(values) * arguments.derates[0] if min_max == "min" else max(values) * arguments.derates[1]
                excess = value - arrival if min_max == "min" else arrival - value
                pessimism[min_max].append(-excess)
                if excess > TOLERANCE_PS:
                    short[min_max].append((excess, f"{port} {transition} from {clock}: view {min_max} {value:.1f} ps, "
                                           f"design {arrival:.1f} ps (from {startpoint})"))
            for kind, label in (("setup", "setup check"), ("hold", "hold check"), ("min", "min clock to output"), ("max", "max clock to output")):
                if counts[kind] == 0:
                    raise common.CannotRun(f"{where}: no {label} was measured")
                found = sorted(short[kind], reverse=True)
                spread = (f", pessimism median {statistics.median(pessimism[kind]):.1f} ps, largest {max(pessimism[kind]):.1f} ps"
                          if pessimism[kind] else "")
                results.note(f"dcu_top {label} in {mode} at {corner}: {counts[kind]} compared, {len(found)} optimistic{spread}")
                for excess, text in found[:arguments.show]:
                    results.note(f"  {text}")
                worst = found[0][0] if found else 0.0
                results.item(f"dcu_top/{mode}/{corner}/{kind}", not found,
                             f"{len(found)}/{counts[kind]}_optimistic_worst_{'inf' if math.isinf(worst) else common.ps(worst)}",
                             f"<={TOLERANCE_PS}ps")


def check(results, arguments):
    design = common.Design(arguments)
    if design.estimate or design.db:
        raise common.CannotRun("the views are compared with the routed netlists and their parasitics only")
    given = common.pairs(arguments.view, "view")
    missing = [corner for corner in design.corners if corner not in given]
    if missing:
        raise common.CannotRun(f"no view at {', '.join(missing)}")
    if arguments.level == "dcu_channel":
        views = {corner: View(given[corner]) for corner in design.corners}
        partition_views(results, arguments, design, views)
    else:
        if arguments.sdc is None:
            design.sdc = common.existing(common.ROOT / "constraints" / f"{design.top}.views.sdc", "constraints")
        load = output_load(design)
        arguments.load = load
        arguments.derates = global_derates(design)
        views = {corner: View(given[corner], load) for corner in design.corners}
        results.note(f"the top's view is read, and its ports are timed, at the {load:g} fF output load of the constraints "
                     f"(its tables at that load plus each pin's own capacitance, as a parent reads them), "
                     f"its clock-to-output arcs derated by {arguments.derates[0]:g} and {arguments.derates[1]:g} as a parent derates them")
        top_views(results, arguments, design, views)


if __name__ == "__main__":
    parser = common.design_arguments(argparse.ArgumentParser(
        description="each level's timing views against the routed design they stand for: never optimistic"))
    parser.add_argument("--level", required=True, choices=("dcu_channel", "dcu_top"))
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB", help="the level's timing view at a corner")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--show", type=int, default=10, help="optimistic pins listed per result")
    common.run("views", check, parser.parse_args())
