"""Writes the supply feed points of both sign-off configurations from the built power grids."""

import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUMP_PITCH_UM = 43.2  # between bumps of one rail, a whole number of M9 strap periods
PAD_UM = 16.0
POINTS_PER_PAD = 5
NETS = ("VDD", "VSS")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"power_sources: database {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def straps(block, net_name, layer):
    """(left, low, right, high) in um of the net's wires on one layer."""
    units = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: {block.getName()} has no net {net_name}")
    found = sorted({tuple(value / units for value in (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
                    for swire in net.getSWires() for wire in swire.getWires()
                    if not wire.isVia() and wire.getTechLayer().getName() == layer})
    if not found:
        sys.exit(f"power_sources: {block.getName()} has no {net_name} wire on {layer}")
    return found


def centres_x(wires):
    return sorted({round((left + right) / 2, 4) for left, low, right, high in wires if high - low > right - left})


def centres_y(wires):
    return sorted({round((low + high) / 2, 4) for left, low, right, high in wires if right - left > high - low})


def on_wire(wires, x, y):
    return any(left <= x <= right and low <= y <= high for left, low, right, high in wires)


def channel_points(top, channel):
    """Where the top's M7 straps cross the partition's M6 pins, in the partition's coordinates."""
    units = top.getDbUnitsPerMicron()
    copies = [inst for inst in top.getInsts() if inst.getMaster().getName() == channel.getName()]
    if not copies:
        sys.exit(f"power_sources: {top.getName()} holds no {channel.getName()}")
    origins = {inst.getLocation()[0] for inst in copies}
    if len(origins) != 1:
        sys.exit("power_sources: the partitions do not share one x, so their M7 crossings differ")
    origin = origins.pop() / units
    bases = [inst.getLocation()[1] / units for inst in copies]
    width = channel.getDieArea().xMax() / channel.getDbUnitsPerMicron()
    points = {}
    for net in NETS:
        rails = straps(channel, net, "M6")
        spans = {}
        for left, low, right, high in straps(top, net, "M7"):
            if high - low > right - left:
                spans.setdefault(round((left + right) / 2 - origin, 4), []).append((low, high))

        # only straps that run over every copy's pin count, not the pieces in the gaps between copies
        points[net] = [(x, y) for y in centres_y(rails) for x in sorted(spans) if 0 < x < width and on_wire(rails, x, y)
                       and all(any(low <= base + y <= high for low, high in spans[x]) for base in bases)]
        if not points[net]:
            sys.exit(f"power_sources: no M7 strap of {net} crosses the partition's M6 pins")
    return points, origin, origin + width / 2


def bump_points(top, centre):
    """Each rail's bumps every BUMP_PITCH_UM on M9 straps of that rail, starting from its strap nearest the
    partitions' middle line, VSS rows half a bump pitch above VDD rows, fed at points under each pad."""
    die = top.getDieArea()
    units = top.getDbUnitsPerMicron()
    height = die.yMax() / units
    wires = {net: straps(top, net, "M9") for net in NETS}
    columns = {net: centres_x(wires[net]) for net in NETS}
    period = round(columns["VDD"][1] - columns["VDD"][0], 4)
    periods = round(BUMP_PITCH_UM / period)
    if abs(periods * period - BUMP_PITCH_UM) > 1e-3:
        sys.exit(f"power_sources: the bump pitch of {BUMP_PITCH_UM:g} um is no whole number of M9 periods of {period:g} um")
    pitch = periods * period
    starts = {"VDD": (min(columns["VDD"], key=lambda x: abs(x - centre)), pitch / 4),
              "VSS": (min(columns["VSS"], key=lambda x: abs(x - centre)), pitch / 4 + pitch / 2)}
    bumps, points = {}, {}
    for net, (x0, y0) in starts.items():
        xs = [x for x in columns[net] if abs((x - x0) / pitch - round((x - x0) / pitch)) < 1e-6]
        ys = [y0 + pitch * row for row in range(int((height - y0) // pitch) + 1)]
        bumps[net] = (xs, ys)
        step = PAD_UM / (POINTS_PER_PAD - 1)
        points[net] = [(x, round(y + step * k - PAD_UM / 2, 4)) for x in xs for y in ys for k in range(POINTS_PER_PAD)
                       if on_wire(wires[net], x, y + step * k - PAD_UM / 2)]
    return points, bumps, period, periods


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print(f"power_sources: wrote {path.relative_to(ROOT)}")


def toml_points(net, layer, points):
    rows = [f'  ["{layer}", {x:g}, {y:g}],' for x, y in points]
    return [f"sources.{net} = ["] + rows + ["]"]


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: openroad -python -no_splash -exit {sys.argv[0]} TOP_DATABASE CHANNEL_DATABASE")
    top, channel = load(sys.argv[1]), load(sys.argv[2])

    points, origin, centre = channel_points(top, channel)
    lines = [f"# Written by scripts/power_sources.py from {sys.argv[1]} and {sys.argv[2]}; run it again when either grid moves.",
             f"# The partition is fed only where the top's M7 straps cross its M6 pins: the partitions stand at x = {origin:g} um,",
             "# so each M7 strap meets every copy at the same x.",
             "[power]"]
    for net in NETS:
        lines += toml_points(net, "M6", points[net])
    write(ROOT / "signoff" / "dcu_channel.sources.toml", lines)

    points, bumps, period, periods = bump_points(top, centre)
    lines = [f"# Written by scripts/power_sources.py from {sys.argv[1]}; run it again when the grid moves.",
             f"# Each rail's bumps stand {BUMP_PITCH_UM:g} um apart, {periods} M9 strap periods of {period:g} um, near the",
             "# specification's 50 um with every bump over an M9 strap of its own rail. The drop analysis draws each",
             f"# partition's current at the middle of its M6 pins (x = {centre:g} um). One column of each rail stands on",
             "# that rail's strap nearest this line, so both rails meet the partitions alike. VSS rows lie half a",
             f"# pitch above VDD rows. Each bump feeds its strap at {POINTS_PER_PAD} points spread over the {PAD_UM:g} um of its pad.",
             *[f"# {net} bumps: x = {', '.join(f'{x:g}' for x in bumps[net][0])}; y = {', '.join(f'{y:g}' for y in bumps[net][1])}" for net in NETS],
             "[power]"]
    for net in NETS:
        lines += toml_points(net, "M9", points[net])
    write(ROOT / "signoff" / "dcu_top.sources.toml", lines)


main()
