import csv
import json
import re
import tomllib
from collections import defaultdict

import runs
from runs import ROOT, common

BLOCK_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def sign_off(run):
    path = common.existing(run.signoff("report.json"), f"{run.name} sign-off report")
    report = json.loads(path.read_text())
    for check in ("ir", "power"):
        if check not in report.get("checks", {}):
            raise common.CannotRun(f"the sign-off run in {path.parent} has no {check} result")
    return report


def supply_volts(run):
    log = common.existing(run.signoff("ir", "VDD.log"), f"{run.name} VDD analysis log").read_text()
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not found or float(found[1]) <= 0:
        raise common.CannotRun(f"{run.name}: no supply voltage in the VDD analysis log")
    return float(found[1])


def worst_node(run, rail, volts):
    """The node farthest from its rail's ideal voltage, as (drop in V, instance, layer, x, y)."""
    path = common.existing(run.signoff("ir", f"{rail}.voltage.csv"), f"{run.name} {rail} voltages")
    worst = None
    with path.open() as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise common.CannotRun(f"{path} line {number} has no voltage")
            drop = volts - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], row["X location"], row["Y location"])
    if worst is None:
        raise common.CannotRun(f"{path} holds no nodes")
    return worst


def macro_power(run):
    """Mean power of each macro master at the workload, as the sign-off power
    run listed it before the configured figures were added."""
    path = common.existing(run.signoff("power", "instances.tsv"), f"{run.name} power by instance")
    totals = defaultdict(lambda: [0, 0.0])
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fake"):
                totals[row["cell"]][0] += 1
                totals[row["cell"]][1] += float(row["total_w"])
    return {cell: (count, 1000 * watts / count) for cell, (count, watts) in totals.items()}


def level_settings(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    configuration = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    return limits["limits"]["ir_drop_pct"], configuration.get("power", {}).get("macro_mw", {})


def record(parsed, results):
    drop_rows = []
    power_rows = []
    macro_rows = []
    worst_pct = defaultdict(dict)
    notes = []
    for run in runs.runs(parsed):
        report = sign_off(run)
        limit, assumed = level_settings(run.level)
        figures = report["figures"]
        volts = supply_volts(run)
        for rail in RAILS:
            drop, instance, layer, x, y = worst_node(run, rail, volts)
            percent = 100 * drop / volts
            worst_pct[rail][run.level] = (percent, run.name)
            drop_rows.append([
                run.label(), rail, f"{1000 * drop:.2f}", f"{percent:.2f}%", f"{limit:g}%",
                f"{100 * percent / limit:.0f}%", f"{100 * percent / BLOCK_LIMIT_PCT:.0f}%",
                f"``{instance.replace(chr(92), '')}`` ({layer}, {float(x):.1f}, {float(y):.1f} um)",
                report["checks"]["ir"]["status"],
            ])
        power_rows.append([
            run.label(),
            f"{figures['power_mw']:.1f}",
            f"{figures['power_mw'] - figures['macro_power_mw']:.1f}",
            f"{figures['clock_power_mw']:.1f}",
            f"{figures['macro_power_mw']:.1f}",
            f"{figures['workload_ns'] / 1000:.2f} us",
        ])
        for cell, (count, liberty_mw) in sorted(macro_power(run).items()):
            added = assumed.get(cell)
            macro_rows.append([
                run.label(), cell, str(count), f"{liberty_mw:.2f}",
                f"{added:g}" if added is not None else "none", f"{liberty_mw + (added or 0):.2f}",
            ])
        for note in report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", []):
            notes.append(f"{run.label()}: {note}.")

    text = ("Drops are the sign-off command's static analysis at the typical corner, with\n"
            "the supply fed at the points that the level's sign-off configuration lists.\n"
            "Every figure rests on the SRAMs' typical-only views and is an estimate.\n\n")
    text += runs.list_table(
        ["Level (run)", "Rail", "Drop, mV", "Drop", "Level's limit", "Share of the level's limit",
         "Share of the block's 3%", "Worst node", "Sign-off ir"], drop_rows, title="Static drop")
    sums = []
    for rail in RAILS:
        parts = worst_pct[rail]
        if set(parts) == set(runs.LEVELS):
            total = sum(percent for percent, _ in parts.values())
            named = " + ".join(f"{parts[level][0]:.2f}% ({parts[level][1]})" for level in runs.LEVELS)
            sums.append([rail, named, f"{total:.2f}%", f"{BLOCK_LIMIT_PCT:g}%", "met" if total <= BLOCK_LIMIT_PCT else "missed"])
    if sums:
        text += "\n" + runs.list_table(["Rail", "Partition + top", "Sum", "Block's limit", "Result"], sums,
                                       title="Worst drops of the two levels added")
    text += "\n" + runs.list_table(
        ["Level (run)", "Power at the workload, mW", "Standard cells, mW", "of which clock, mW",
         "Macros and partitions, mW", "Workload"], power_rows, title="Power at the sustained workload")
    text += "\n" + runs.list_table(
        ["Level (run)", "Macro", "Count", "Liberty power at the workload, mW each", "Assumed, mW each",
         "Counted, mW each"], macro_rows, title="Macro power in the analysis")
    text += "\nThe sign-off runs note the following.\n\n" + "".join(f"- {note}\n" for note in notes)
    return text


if __name__ == "__main__":
    runs.main("supply_record.py", record, "static drop and power at the workload of each level, from its sign-off run")
