import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import runs
from runs import ROOT, common

sys.path.insert(0, str(ROOT / "flow"))
from cell_count import CELL as ANY_CELL  # noqa: E402

CELL = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$\[\]\.]+)\s*;")
SOURCE = re.compile(r'^\s*\(\*\s*src\s*=\s*"([^"|:]+)')
INSTANCE = re.compile(r"^\s*(dcu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
PLANNED = {"dcu_channel": 25000, "dcu_top": 11000}

# cells that the back end adds, by the names its tools give them
ADDED = (
    ("hold", "hold buffers"),
    ("clk", "clock tree and schedule"),
    ("clock", "clock tree and schedule"),
    ("delaybuf", "clock tree and schedule"),
    ("capture", "clock tree and schedule"),
    ("core", "clock tree and schedule"),
    ("ring", "clock tree and schedule"),
    ("schedule", "clock tree and schedule"),
    ("place", "repair buffers"),
    ("wire", "repair buffers"),
    ("load", "repair buffers"),
    ("rebuffer", "repair buffers"),
    ("split", "repair buffers"),
    ("clone", "repair clones"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("PHY", "taps"),
    ("TAP", "taps"),
)


def output_pins():
    """Output pin names of every kit cell and macro (none for taps and fill),
    from the kit's LEF files."""
    found = defaultdict(set)
    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    if not lefs:
        raise common.CannotRun("no LEF files in the kit's lef folder")
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                found[macro]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                found[macro].add(pin)
    return found


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, module):
    """Cells of one module of a netlist: name, master, source file and
    connections, and the source file of each wire that carries one."""
    cells = {}
    wire_source = {}
    pending = None
    current = None
    inside = False
    for line in open(common.existing(path, "netlist")):
        found = re.match(r"module\s+(\w+)", line)
        if found:
            inside = found[1] == module
            continue
        if not inside:
            continue
        found = SOURCE.match(line)
        if found:
            pending = Path(found[1]).stem
            continue
        found = WIRE.match(line)
        if found:
            if pending:
                wire_source[plain(found[1])] = pending
            pending = None
            continue
        found = CELL.match(line)
        if found and found[1] not in ("module", "wire", "assign"):
            current = {"master": found[1], "source": pending, "pins": {}}
            cells[plain(found[2])] = current
            pending = None
            continue
        found = PIN.match(line)
        if found and current is not None:
            current["pins"][found[1]] = plain(found[2])
            continue
        if line.strip() == ");":
            current = None
    if not cells:
        raise common.CannotRun(f"{path} holds no cells of {module}")
    return cells, wire_source


def read_cells(path):
    """Name and master of every cell of a netlist, in any layout of its lines."""
    text = common.existing(path, "netlist").read_text()
    return {plain(found[2]): found[1] for found in ANY_CELL.finditer(text)}


def rtl_units(level):
    """Each RTL module below the level, mapped to the one child instance of
    the level that holds it; modules under several children map to none.
    Hardened blocks are not descended into."""
    design = json.loads((ROOT / ("design.json" if level == "dcu_top" else f"designs/{level}.json")).read_text())
    children = defaultdict(list)
    for path in design["files"]:
        text = (ROOT / path).read_text()
        children[Path(path).stem] += INSTANCE.findall(text)
    blocks = {"dcu_channel"} - {level}
    holders = defaultdict(set)

    def walk(module, unit):
        holders[module].add(unit)
        for kind, _ in children.get(module, []):
            if kind not in blocks:
                walk(kind, unit)

    for kind, instance in children[level]:
        if kind not in blocks:
            walk(kind, instance)
    return {module: units.pop() for module, units in holders.items() if len(units) == 1}


def name_unit(name):
    """The child instance that a flat name begins with, a generate block's
    copies taken together."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[1]
    return parts[0]


def kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("DFF", "SDF", "ICG")):
        return "register"
    return "logic"


def attribute(level, cells, wire_source, outputs):
    """Unit of every logic cell: by its name's hierarchy, else by the RTL file
    that its own or its output's source attribute names, else by majority of
    the cells that it drives, then of the cells that drive it."""
    module_unit = rtl_units(level)
    module_unit[level] = f"{level} itself"
    unit = {}
    how = {}
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in outputs.get(cell["master"], ()):
                drivers[net] = name
            else:
                loads[net].append(name)
    # A register's own source attribute names the RTL file of its always
    # block. Its name may come from any wire that its output drives, which is
    # often a port of the next unit, so the name only settles shared wrappers.
    for name, cell in cells.items():
        outputs_of = [wire_source.get(net) for pin, net in cell["pins"].items() if pin in outputs.get(cell["master"], ())]
        for found, way in ((module_unit.get(cell["source"]), "source"), (name_unit(name), "name"),
                           (next((module_unit[source] for source in outputs_of if source in module_unit), None), "source")):
            if found:
                unit[name], how[name] = found, way
                break

    def spread(neighbours):
        changed = True
        while changed:
            changed = False
            for name, cell in cells.items():
                if name in unit:
                    continue
                votes = Counter(unit[other] for other in neighbours(name, cell) if other in unit)
                if votes:
                    unit[name], how[name] = votes.most_common(1)[0][0], "cone"
                    changed = True

    spread(lambda name, cell: [load for pin, net in cell["pins"].items()
                               if pin in outputs.get(cell["master"], ()) for load in loads[net]])
    spread(lambda name, cell: [drivers[net] for pin, net in cell["pins"].items()
                               if pin not in outputs.get(cell["master"], ()) and net in drivers])
    return unit, how


def added_group(name):
    for prefix, group in ADDED:
        if name.startswith(prefix):
            return group
    return None


def table(parsed, results):
    outputs = output_pins()
    text = ("Logic cells are counted as the sign-off command's ``logic_cells``: every cell\n"
            "of the synthesized netlist but buffers, ties and macros. The synthesized\n"
            "netlist is flat. A register goes to the unit whose RTL file its source\n"
            "attribute names, and another cell to the unit that its hierarchical name or\n"
            "its output wire's source attribute names. The rest go to the unit of most of\n"
            "the cells that they drive, or failing that of the cells that drive them, and\n"
            "are counted in the column by cone. The routed netlist keeps the synthesized\n"
            "cells' names, and the cells that the back end adds are counted by the names\n"
            "that its tools give them.\n")
    for run in runs.runs(parsed):
        synthesized, wire_source = read_netlist(run.stage("synth.v"), run.level)
        routed = read_cells(run.stage("final.v"))
        unit, how = attribute(run.level, synthesized, wire_source, outputs)
        logic = {name: cell for name, cell in synthesized.items()
                 if kind(cell["master"]) in ("register", "logic") and cell["master"] in outputs
                 and not cell["master"].startswith("fake")}
        counts = defaultdict(Counter)
        for name, cell in logic.items():
            counts[unit.get(name, "not attributed")][kind(cell["master"])] += 1
            counts[unit.get(name, "not attributed")][how.get(name, "none")] += 1
        for name, master in routed.items():
            if name in synthesized or master not in outputs or master.startswith("fake"):
                continue
            group = added_group(name)
            if group is None:
                raise common.CannotRun(f"{run.stage('final.v')}: no group for the added cell {name} ({master})")
            counts[group]["added"] += 1

        rows = []
        total = Counter()
        for name in sorted(counts, key=lambda key: (counts[key]["added"] > 0, key)):
            figures = counts[name]
            total.update(figures)
            if figures["added"]:
                rows.append([name, "", "", "", f"{figures['added']:,}"])
                continue
            rows.append([name, f"{figures['register']:,}", f"{figures['register'] + figures['logic']:,}",
                         f"{figures['cone']:,}", ""])
        logic_total = total["register"] + total["logic"]
        rows.append(["all", f"{total['register']:,}", f"{logic_total:,}", f"{total['cone']:,}", f"{total['added']:,}"])
        caption = (f"Cells by unit, {run.label()}: ``{run.level}/synth.v`` and ``{run.level}/final.v``, "
                   f"{logic_total:,} logic cells against {PLANNED[run.level]:,} planned "
                   f"({100 * logic_total / PLANNED[run.level] - 100:+.0f}%)")
        text += "\n" + runs.list_table(["Unit or added cells", "Registers", "Logic cells",
                                        "of which by cone", "Added in the back end"], rows, title=caption)
    return text


if __name__ == "__main__":
    runs.main("cells_by_unit.py", table, "cells of each unit in the synthesized and routed netlists of each level")
