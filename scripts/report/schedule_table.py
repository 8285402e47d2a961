from pathlib import Path
from types import SimpleNamespace

import runs
from runs import common

TOLERANCE_PS = 15.0
HOLD_TASK = Path(__file__).resolve().parent / "schedule_hold.tcl"


def parasitics(run, scratch):
    """The sign-off command's extraction where its run exists, else the flow's
    own (LEVEL.CORNER.spef of the views stage), linked under the names the
    checks read."""
    folder = run.signoff("parasitics")
    if all((folder / f"{corner}.spef").is_file() for corner in common.CORNERS):
        return folder, "the sign-off extraction"
    folder = Path(scratch) / "parasitics" / f"{run.name}-{run.level}"
    folder.mkdir(parents=True, exist_ok=True)
    for corner in common.CORNERS:
        spef = common.existing(run.stage(f"{run.level}.{corner.lower()}.spef"), f"{run.name} parasitics at {corner}")
        link = folder / f"{corner}.spef"
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(spef.resolve())
    return folder, "the flow's extraction"


def offsets(design, rows, corner, results):
    """Each row's sinks and their offsets from the mean of the unscheduled sinks
    of the same clock, as the schedule check counts them."""
    sinks = common.clock_arrivals(design, corner)
    scheduled = common.scheduled_rows(sinks, rows, design)
    groups = common.by_clock(sinks, results)
    found = {}
    for row in rows:
        members = [sink for sink in sinks if scheduled[sink.pin] is row]
        if not members:
            raise common.CannotRun(f"schedule row {row.number} ({row.name}) matches no clock sink")
        clocks = {sink.clocks[0] for sink in members if sink.clocks}
        if len(clocks) != 1:
            raise common.CannotRun(f"the sinks of schedule row {row.number} carry {len(clocks)} clocks, not one")
        free = [sink for sink in groups[clocks.pop()] if scheduled[sink.pin] is None]
        if not free:
            raise common.CannotRun(f"row {row.number} has no unscheduled sink of its clock to count from")
        reference = sum(sink.arrival for sink in free) / len(free)
        found[row.number] = (members, [sink.arrival - reference for sink in members])
    return found


def hold_cost(design, rows, members):
    sink_list = common.SCRATCH / design.name / "schedule_sinks.tsv"
    sink_list.parent.mkdir(parents=True, exist_ok=True)
    sink_list.write_text("".join(f"{row.number}\t{sink.pin}\n" for row in rows for sink in members[row.number]))
    output = design.session(HOLD_TASK, "FF", extra={"REPORT_SINKS": str(sink_list)})
    cost = {}
    for line in output.splitlines():
        if not line.startswith("HOLD\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise common.CannotRun(f"unread line from {HOLD_TASK.name}: {line!r}")
        number, side, pins, buffers, area, slack = fields[1:]
        cost[(int(number), side)] = (int(pins), int(buffers), float(area), None if slack == "-" else float(slack))
    for row in rows:
        for side in ("capture", "launch"):
            if (row.number, side) not in cost:
                raise common.CannotRun(f"{HOLD_TASK.name} gave no {side} figure for row {row.number}")
    return cost


def target_cell(value):
    return f"{value:+g}" if value else "0"


def span(values):
    low, high = min(values), max(values)
    return f"{low:+.1f}" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f}"


def arrival_cell(values, target):
    off = max(abs(value - target) for value in values) > TOLERANCE_PS
    return span(values) + (" (off target)" if off else "")


def cost_cell(figures):
    pins, buffers, area, slack = figures
    if pins == 0:
        return "no timed pins"
    text = f"{buffers} ({area:.2f} um2) on {pins} pins"
    return text + (f", worst {slack:+.1f} ps" if slack is not None else "")


def table(parsed, results):
    body_rows = []
    sources = []
    for run in runs.runs(parsed):
        folder, extraction = parasitics(run, parsed.scratch)
        design = common.Design(SimpleNamespace(
            db=str(common.existing(run.stage("final.odb"), f"{run.name} routed database")), netlist=None,
            parasitics=[f"{run.level}={folder}"], estimate=False, sdc=None, corners=list(common.CORNERS)))
        rows = common.schedules(design, SimpleNamespace(schedule=[]), results, required=True)
        arrivals = {corner: offsets(design, rows, corner, results) for corner in common.CORNERS}
        members = {number: found[0] for number, found in arrivals["SS"].items()}
        cost = hold_cost(design, rows, members)
        sources.append(f"{run.label()}: ``{run.level}/final.odb`` with {extraction}")
        for row in rows:
            body_rows.append([
                run.label(),
                f"``{row.sinks}`` ({len(members[row.number])})",
                row.reason,
                target_cell(row.targets["SS"]),
                target_cell(row.targets["FF"]),
                arrival_cell(arrivals["SS"][row.number][1], row.targets["SS"]),
                arrival_cell(arrivals["FF"][row.number][1], row.targets["FF"]),
                cost_cell(cost[(row.number, "capture")]),
                cost_cell(cost[(row.number, "launch")]),
            ])

    header = ["Level (run)", "Sink pins (count)", "Reason", "Target SS, ps", "Target FF, ps",
              "Routed SS, ps", "Routed FF, ps", "Hold buffers at the captured pins",
              "Hold buffers at the launched endpoints"]
    text = ("Offsets count from the mean arrival of the level's unscheduled sinks of the\n"
            "same clock, with the derates off (at the top, its own registers, since each\n"
            "level's database holds the partitions as blocks, as the flow schedules them).\n"
            "A routed arrival more than 15 ps from its\n"
            "target is marked off target. The hold cost counts the hold buffers (instances\n"
            "named hold*) in front of the data pins whose hold check the scheduled clock\n"
            "captures, and in front of the endpoints that it launches, with their area and\n"
            "the worst hold slack of those pins at FF in ``func``. Read from:\n\n")
    text += "".join(f"- {source}\n" for source in sources) + "\n"
    return text + runs.list_table(header, body_rows, widths=[10, 14, 22, 6, 6, 9, 9, 12, 12])


if __name__ == "__main__":
    runs.main("schedule_table.py", table,
              "every scheduled clock offset with its targets, routed arrivals and the hold buffers it costs")
