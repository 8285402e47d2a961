import re
from collections import defaultdict

import runs
from runs import common
from odb_level import Level, physical_only

STAGES = (
    ("9_repair", "repair after the tree"),
    ("10_grt", "repair at global route"),
    ("12_eco", "ECO on the routed database"),
    ("final", "routed and filled"),
)
LIMIT_PCT = {"dcu_channel": 8.0, "dcu_top": 10.0}
PREFIX = "hold"
CONE_LIMIT = 200


def plain(name):
    return name.replace("\\", "")


def unit(inst):
    """The instance's first level of hierarchy, lanes taken together."""
    parts = plain(inst.getName()).split(".")
    if len(parts) == 1:
        return "names without hierarchy"
    head = parts[:2] if parts[0].startswith("g_") else parts[:1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(head))


def single_clock_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    for iterm in inputs:
        if iterm.getNet().getSigType() == "CLOCK":
            return iterm
    named = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
    return named[0] if len(named) == 1 else (inputs[0] if len(inputs) == 1 else None)


def clock_root(inst):
    """The input port at the root of the instance's clock, through buffers,
    inverters and clock gates."""
    iterm = single_clock_input(inst)
    for _ in range(64):
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        iterm = single_clock_input(drivers[0].getInst())
    return None


def is_register(inst):
    return any(iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def endpoint_group(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock() and not master.getName().startswith("fake"):
        return "partition pins", f"{master.getName()} {re.sub(r'\[\d+\]', '', pin)}"
    domain = clock_root(inst) or "no clock found"
    if master.isBlock():
        return domain, f"{unit(inst)}, SRAM inputs"
    if pin == "SI":
        return domain, f"{unit(inst)}, scan inputs"
    return domain, f"{unit(inst)}, register inputs"


def endpoints(buffer):
    """The endpoints behind a hold buffer, through further hold buffers and any
    logic between them."""
    found = []
    seen = set()
    waiting = [buffer]
    while waiting:
        if len(seen) > CONE_LIMIT:
            raise common.CannotRun(f"the logic behind hold buffer {buffer.getName()} passes {CONE_LIMIT} cells")
        inst = waiting.pop()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()
            found += [("output ports", "output ports") for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                other = load.getInst()
                if other.getMaster().isBlock() or is_register(other):
                    found.append(endpoint_group(load))
                else:
                    waiting.append(other)
    return found


def stage_figures(path):
    level = Level(path)
    cells = 0.0
    groups = defaultdict(lambda: [0, 0.0])
    for inst in level.instances():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        area = level.area(master)
        cells += area
        if not inst.getName().startswith(PREFIX):
            continue
        found = sorted(set(endpoints(inst)))
        domains = {domain for domain, _ in found}
        if len(found) == 1:
            group = found[0]
        elif len(domains) == 1:
            group = (domains.pop(), "several of the above")
        else:
            group = ("several", "several") if found else ("none", "no endpoint")
        groups[group][0] += 1
        groups[group][1] += area
    if cells == 0:
        raise common.CannotRun(f"{path} holds no standard cells")
    return level.name, cells, groups


def cell(figures, cells):
    count, area = figures
    return f"{count} / {area:.1f} / {100 * area / cells:.2f}%" if count else "0"


def table(parsed, results):
    text = ("Each cell gives the hold buffers' count, their area in um2 and its share of the\n"
            "level's standard-cell area (taps, fill and macros aside). A buffer is counted\n"
            "with the clock domain and the endpoints that it leads to, through further hold\n"
            "buffers. The limit is under 8% of standard-cell area in a partition and 10% at\n"
            "the top.\n")
    for run in runs.runs(parsed):
        present = []
        missing = []
        for stage, meaning in STAGES:
            path = run.stage(f"{stage}.odb")
            if path.is_file():
                present.append((stage, meaning, path))
            else:
                missing.append(stage)
        if not present:
            raise common.CannotRun(f"{run.name}: no repair stage of {run.level} exists in {run.build}")
        figures = []
        for stage, meaning, path in present:
            name, cells, groups = stage_figures(path)
            if name != run.level:
                raise common.CannotRun(f"{path} holds {name}, not {run.level}")
            figures.append((stage, meaning, cells, groups))

        keys = sorted({key for _, _, _, groups in figures for key in groups})
        header = ["Clock domain", "Endpoints"] + [f"{stage} ({meaning})" for stage, meaning, _, _ in figures]
        rows = [[domain, endpoint] + [cell(groups.get((domain, endpoint), (0, 0.0)), cells) for _, _, cells, groups in figures]
                for domain, endpoint in keys]
        totals = []
        for _, _, cells, groups in figures:
            count = sum(value[0] for value in groups.values())
            area = sum(value[1] for value in groups.values())
            share = 100 * area / cells
            verdict = "under" if share < LIMIT_PCT[run.level] else "over"
            totals.append(f"{count} / {area:.1f} / {share:.2f}% of {cells:.1f} um2, {verdict} {LIMIT_PCT[run.level]:g}%")
        rows.append(["all", "all"] + totals)

        text += "\n" + "".join(f"``{run.level}/{stage}.odb``, " for stage, _, _, _ in figures).rstrip(", ") + " read.\n"
        if missing:
            text += (f"{' and '.join(f'``{stage}.odb``' for stage in missing)} "
                     f"{'does' if len(missing) == 1 else 'do'} not exist in this run, so "
                     f"{'that stage is' if len(missing) == 1 else 'those stages are'} not counted.\n")
        text += "\n" + runs.list_table(header, rows, title=f"Hold buffers, {run.label()}")
    return text


if __name__ == "__main__":
    runs.main("hold_buffer_table.py", table,
              "hold buffers of each level at each repair stage, by clock domain and endpoints",
              program="openroad -python -no_splash -exit")
