import sys

import odb

import common

PLAIN_FLOP = "DFFHQNx1"
SCAN_FLOP = "SDFHx1"
KEPT_PINS = ("CLK", "D", "QN")
SCAN_ENABLE = "scan_en"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(common.existing(path, "database")))
    if db.getChip() is None:
        raise common.CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()


def signal_pins(inst):
    return {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}


def cell_and_flavour(master):
    cell, _, flavour = master.getName().partition("_ASAP7_75t_")
    return cell, flavour


def check(results, paths):
    before, after = load(paths[0]), load(paths[1])
    remaining = {inst.getName(): inst for inst in after.getInsts()}
    changes = []
    swapped = kept = 0
    for inst in before.getInsts():
        name = inst.getName()
        new = remaining.pop(name, None)
        if new is None:
            changes.append(f"{name} is missing")
            continue
        old_cell, old_flavour = cell_and_flavour(inst.getMaster())
        new_cell, new_flavour = cell_and_flavour(new.getMaster())
        old_pins, new_pins = signal_pins(inst), signal_pins(new)
        if (old_cell, old_flavour) == (new_cell, new_flavour):
            kept += 1
            if old_pins != new_pins:
                changes.append(f"{name} has other connections")
        elif (old_cell, new_cell) == (PLAIN_FLOP, SCAN_FLOP) and old_flavour == new_flavour:
            swapped += 1
            if any(old_pins.get(pin) != new_pins.get(pin) for pin in KEPT_PINS) or new_pins.get("SE") != SCAN_ENABLE:
                changes.append(f"{name} does not keep its clock, data and output with SE on {SCAN_ENABLE}")
        else:
            changes.append(f"{name} went from {inst.getMaster().getName()} to {new.getMaster().getName()}")
    changes += [f"{name} is new" for name in sorted(remaining)]
    results.note(f"{swapped} flops swapped for scan flops, {kept} instances kept as they were")
    for change in changes[:10]:
        results.note(change)
    results.item("swapped", swapped > 0, f"{swapped}", ">0")
    results.item("changes", not changes, f"{len(changes)}", "0")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -no_splash -exit scripts/checks/scan_swap.py BEFORE.odb AFTER.odb")
    common.run("scan_swap", check, sys.argv[1:])
