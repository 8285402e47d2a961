import argparse

import common

TOLERANCE_PS = 15.0
LARGEST_OFFSET_PS = 150.0


def measure(results, row, corner, place, members, free):
    """One row in one place: the partition copy that holds the sinks, or the level itself."""
    where = f" in {place}" if place else ""
    if not members:
        raise common.CannotRun(f"schedule row {row.number} ({row.name}) matches no clock sink{where}")
    clocks = {sink.clocks[0] for sink in members if sink.clocks}
    if len(clocks) != 1:
        raise common.CannotRun(f"the sinks of schedule row {row.number}{where} carry {len(clocks)} clocks, not one")
    clock = clocks.pop()

    reference_sinks = free.get((place, clock), [])
    if not reference_sinks:
        raise common.CannotRun(f"{clock} has no unscheduled sink{where} to count offsets from")
    reference = sum(sink.arrival for sink in reference_sinks) / len(reference_sinks)
    target = row.targets[corner]
    worst = max(members, key=lambda sink: abs(sink.arrival - reference - target))
    offset = worst.arrival - reference
    label = f"{row.name}/{place}" if place else row.name
    results.note(f"{row.name}{where} at {corner}: {len(members)} sinks, farthest {worst.pin}, reference {reference:.1f} ps")
    results.item(f"{label}/{corner}", abs(offset - target) <= TOLERANCE_PS, common.ps(offset), f"{target:+g}+-{TOLERANCE_PS:g}ps")
    largest = max(abs(sink.arrival - reference) for sink in members)
    results.item(f"{label}/offset/{corner}", largest <= LARGEST_OFFSET_PS, common.ps(largest), f"<={LARGEST_OFFSET_PS:g}ps")


def check(results, arguments):
    design = common.Design(arguments)
    rows = common.schedules(design, arguments, results, required=True)
    for row in rows:
        results.item(f"{row.name}/reason", bool(row.reason), "written" if row.reason else "none", "written")
        for corner in design.corners:
            target = row.targets[corner]
            results.item(f"{row.name}/target/{corner}", abs(target) <= LARGEST_OFFSET_PS, common.ps(target), f"<={LARGEST_OFFSET_PS:g}ps")

    for corner in design.corners:
        sinks = common.clock_arrivals(design, corner)
        scheduled = common.scheduled_rows(sinks, rows, design)
        copies = sorted({sink.partition for sink in sinks if sink.partition})

        # Offsets count from the mean arrival of the unscheduled sinks of the
        # same clock in the same partition copy, or at the top for the top's
        # rows. A copy's scheduled sinks time against that copy's own flops, so
        # the spine's spread between copies is left to the skew check.
        free = {}
        for clock, members in common.by_clock(sinks, results).items():
            for sink in members:
                if scheduled[sink.pin] is None:
                    free.setdefault((sink.partition, clock), []).append(sink)

        for row in rows:
            places = copies if row.module is not None else [""]
            if not places:
                raise common.CannotRun(f"schedule row {row.number} ({row.name}) is {row.module}'s, and no instance of it holds a clock sink")
            for place in places:
                members = [sink for sink in sinks if scheduled[sink.pin] is row and sink.partition == place]
                measure(results, row, corner, place, members, free)


if __name__ == "__main__":
    parser = common.schedule_arguments(common.design_arguments(argparse.ArgumentParser(
        description="routed arrivals of the scheduled sinks against their targets at each corner")))
    common.run("schedule", check, parser.parse_args())
