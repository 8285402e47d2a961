"""Holds a placed database and the flow's settings to the floorplan and scan targets."""

import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
EDGE_TOLERANCE_UM = 0.27  # one placement row
ROUTED_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
GROWTH_RANGE = (0.08, 0.24)
CHANNEL_LIMIT_UM = 10.0
M4_PITCH_UM = 0.048
SYNCHRONIZERS = ("u_write_sync", "u_release_sync", "u_capture_sync", "u_overflow_sync", "u_request_sync", "u_acknowledge_sync")

TARGETS = {
    "dcu_channel": {
        "sides": {
            "west": ["cap_clk", "cap_rst_n", "cap_valid", "cap_data*"],
            "east": ["core_clk", "core_rst_n", "exp_*", "ctl_*", "sts_*", "rdo_*"],
            "south": ["ring_clk", "ring_rst_n", "ring_in_*", "scan_*"],
            "north": ["ring_out_*"],
        },
        "chains": ["core_clk", "core_clk", "cap_clk", "ring_clk"],
        "signal_layer": "M6",
        "supply_layer": "M6",
    },
    "dcu_top": {
        "sides": {
            "west": ["cap_*"],
            "east": ["core_clk", "core_rst_n", "host_*", "seq_*"],
            "south": ["ring_*", "scan_*"],
            "north": [],
        },
        "chains": ["core_clk", "core_clk", "cap_clk0", "cap_clk1", "cap_clk2", "cap_clk3", "ring_clk"],
        "signal_layer": "M7",
        "supply_layer": "M9",
    },
}

SETTINGS = {
    "dcu_channel": ["top", "macros", "signal_layers", "clock_layers", "strap_pitch", "partition_gap", "die_height",
                    "target_utilization", "growth_allowance", "macro_halo", "scan_chains"],
    "dcu_top": ["top", "macros", "blocks", "signal_layers", "clock_layers", "strap_pitch", "partition_gap", "store_gap",
                "partition_channel", "port_strip", "macro_halo", "scan_chains"],
}


class Findings:
    """A miss whose key stands in signoff/pending is printed as open and lets the run pass."""

    def __init__(self, level):
        self.level, self.held, self.failed, self.open = level, [], [], []
        self.pending = read_pending(level)

    def check(self, name, good, detail):
        key = f"check_floorplan/{self.level}/{name}"
        if good:
            self.held.append(key)
            print(f"ok   {name}: {detail}")
        elif key in self.pending:
            self.open.append(key)
            print(f"open {name}: {detail} (pending: {self.pending[key]})")
        else:
            self.failed.append(key)
            print(f"FAIL {name}: {detail}")

    def finish(self):
        for key in sorted(set(self.pending) - set(self.open)):
            self.failed.append(key)
            print(f"FAIL {key}: listed in signoff/pending, but nothing fails under it (remove the row)")
        print(f"check_floorplan {self.level}: {len(self.held)} hold, {len(self.open)} open, {len(self.failed)} fail")
        return 1 if self.failed else 0


def read_pending(level):
    """{key: reason} of this level's rows in signoff/pending."""
    path = ROOT / "signoff" / "pending"
    rows = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith(f"check_floorplan/{level}/"):
            if len(reason.split()) < 3:
                sys.exit(f"check_floorplan: the row {key} in {path} needs its reason, in three words or more")
            rows[key] = reason.strip()
    return rows


def read_settings(level):
    """The flow's settings for the level, read by Tcl itself; a missing one stops the check."""
    setup = ROOT / "flow" / level / "setup.tcl"
    if not setup.is_file():
        sys.exit(f"check_floorplan: {setup} does not exist")
    names = SETTINGS[level]
    script = f"source {{{setup}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: reading {setup} failed: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"check_floorplan: {setup} does not set {', '.join(missing)}")
    return values


def number(settings, name):
    try:
        return float(settings[name])
    except ValueError:
        sys.exit(f"check_floorplan: setting {name} = {settings[name]!r} is not a number")


def top_layer(settings, name):
    found = re.fullmatch(r"M\d+-(M\d+)", settings[name].strip())
    if not found:
        sys.exit(f"check_floorplan: setting {name} = {settings[name]!r} is not a layer range such as M2-M6")
    return found[1]


def matches(patterns, name):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), candidate) for pattern in patterns for candidate in (name, base))


class Layout:
    def __init__(self, path):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: database {path} does not exist")
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            sys.exit(f"check_floorplan: {path} holds no design")
        self.block = chip.getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def box(self, rect):
        return tuple(value / self.units for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.units ** 2

    def of_master(self, name):
        return sorted((inst for inst in self.macros if inst.getMaster().getName() == name), key=lambda inst: inst.getName())

    def pin_side(self, inst):
        """The side of the macro that its signal pins lie on."""
        left, low, right, high = self.box(inst.getBBox())
        xs = [(a + c) / 2 for a, _, c, _ in (self.box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")]
        if not xs:
            return "none"
        middle = sum(xs) / len(xs)
        return "west" if middle < (left + right) / 2 else "east"


def check_layers(layout, settings, target, findings):
    tech = layout.db.getTech()
    level_of = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    wanted = target["signal_layer"]
    findings.check("layers/setting", top_layer(settings, "signal_layers") == wanted and level_of[top_layer(settings, "clock_layers")] <= level_of[wanted],
                   f"signal layers {settings['signal_layers']}, clock layers {settings['clock_layers']} (top signal layer {wanted})")
    maximum = layout.block.getMaxRoutingLayer()
    findings.check("layers/database", maximum == level_of[wanted], f"the database routes up to level {maximum} ({wanted} is level {level_of[wanted]})")
    supply = target["supply_layer"]
    high_pins = sorted({bterm.getName() for bterm in layout.block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
                        if box.getTechLayer().getRoutingLevel() > level_of[supply if bterm.getSigType() in ("POWER", "GROUND") else wanted]})
    findings.check("layers/pins", not high_pins, f"{len(high_pins)} ports above {wanted} (supply pins above {supply})" + (f": {', '.join(high_pins[:5])}" if high_pins else ""))
    high_wires = sorted({(net.getName(), wire.getTechLayer().getName()) for net in layout.block.getNets() if net.isSpecial()
                         for swire in net.getSWires() for wire in swire.getWires()
                         if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > level_of[supply]})
    findings.check("layers/supply", not high_wires, f"supply wires above {supply}: {high_wires or 'none'}")


def check_pins(layout, target, findings):
    die = layout.die
    ports = {bterm.getName(): bterm for bterm in layout.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    misplaced, unplaced, unlisted = [], [], []
    for name, bterm in sorted(ports.items()):
        sides = [side for side, patterns in target["sides"].items() if matches(patterns, name)]
        if len(sides) != 1:
            unlisted.append(name)
            continue
        boxes = [layout.box(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for left, low, right, high in boxes:
            found = {"west": left <= die[0], "east": right >= die[2], "south": low <= die[1], "north": high >= die[3]}
            if not found[sides[0]]:
                misplaced.append(f"{name} (wanted {sides[0]})")
                break
    findings.check("pins/placed", not unplaced, f"{len(unplaced)} of {len(ports)} ports have no pin shape" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    findings.check("pins/listed", not unlisted, f"{len(unlisted)} ports belong to no side or to several" + (f": {', '.join(unlisted[:5])}" if unlisted else ""))
    findings.check("pins/sides", not misplaced, f"{len(misplaced)} ports off their side" + (f": {', '.join(misplaced[:5])}" if misplaced else ""))

    clock = ports.get("core_clk")
    if clock is None or not clock.getBPins():
        findings.check("pins/core_clk", False, "core_clk has no pin")
    else:
        _, low, _, high = layout.box(clock.getBPins()[0].getBoxes()[0])
        middle = (die[1] + die[3]) / 2
        findings.check("pins/core_clk", abs((low + high) / 2 - middle) <= 2.0, f"core_clk at y = {(low + high) / 2:.2f} um, mid-height {middle:.2f} um")


def check_ring_tracks(layout, findings):
    """Ring in and out share their tracks, so that stacked partitions join straight across the gap."""
    def centre_x(name):
        bterm = layout.block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            return None
        left, _, right, _ = layout.box(bterm.getBPins()[0].getBoxes()[0])
        return (left + right) / 2

    pairs = [(f"ring_in_data[{bit}]", f"ring_out_data[{bit}]") for bit in range(16)] + [("ring_in_valid", "ring_out_valid")]
    apart = [f"{a} {centre_x(a)} / {b} {centre_x(b)}" for a, b in pairs if centre_x(a) is None or centre_x(a) != centre_x(b)]
    findings.check("pins/ring_tracks", not apart, f"{len(apart)} of {len(pairs)} ring bits leave on another track than they enter" + (f": {apart[0]}" if apart else ""))


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE_UM


def unlegalized(layout):
    """Standard cells whose origin is not on a site of a row."""
    rows = {}
    for row in layout.block.getRows():
        x, y = row.getOrigin()
        step = row.getSpacing()
        rows.setdefault(y, []).append((x, x + row.getSiteCount() * step, step))
    off = []
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if not any(x0 <= x < x1 and (x - x0) % step == 0 for x0, x1, step in rows.get(y, [])):
            off.append(inst.getName())
    return off


def check_keepouts(layout, settings, findings):
    """Global placement ignores the halos and detailed placement honours them
    (the rows are cut around each macro), so keep-outs are judged only on a
    legalized database; on any other the rule fails, since it cannot be judged."""
    halo = number(settings, "macro_halo")
    off_rows = unlegalized(layout)
    if off_rows:
        findings.check("keepouts", False, f"{len(off_rows)} cells are off the rows, so {layout.path} is not legalized and its "
                       f"keep-outs cannot be judged (give the detailed placement, 7_place.odb): {', '.join(off_rows[:3])}")
    else:
        zones = [(inst.getName(), layout.box(inst.getBBox())) for inst in layout.macros]
        intruders = []
        for inst in layout.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            left, low, right, high = layout.box(inst.getBBox())
            for name, (x0, y0, x1, y1) in zones:
                if left < x1 + halo and right > x0 - halo and low < y1 + halo and high > y0 - halo:
                    intruders.append(f"{inst.getName()} by {name}")
                    break
        findings.check("keepouts", not intruders, f"{len(intruders)} cells within {halo:g} um of a macro" + (f": {', '.join(intruders[:3])}" if intruders else ""))
    unplaced = [inst.getName() for inst in layout.macros if not inst.isPlaced()]
    findings.check("macros/placed", not unplaced, f"{len(unplaced)} of {len(layout.macros)} macros unplaced")


def check_channel_floorplan(layout, settings, findings):
    core = layout.core
    histograms = layout.of_master("fakeregfile_128x64")
    stores = layout.of_master("fakeram_256x64")
    findings.check("macros/count", len(histograms) == 4 and len(stores) == 1,
                   f"{len(histograms)} fakeregfile_128x64 and {len(stores)} fakeram_256x64 (4 and 1 planned)")
    if len(histograms) != 4 or len(stores) != 1:
        return
    boxes = {inst.getName(): layout.box(inst.getBBox()) for inst in histograms + stores}
    rows = {"north": [inst for inst in histograms if near(boxes[inst.getName()][3], core[3])],
            "south": [inst for inst in histograms if near(boxes[inst.getName()][1], core[1])]}
    for edge, pair in rows.items():
        if len(pair) != 2:
            findings.check(f"macros/{edge}_pair", False, f"{len(pair)} fakeregfile_128x64 against the {edge} edge (2 planned)")
            continue
        west, east = sorted(pair, key=lambda inst: boxes[inst.getName()][0])
        facing = layout.pin_side(west) == "east" and layout.pin_side(east) == "west"
        apart = boxes[east.getName()][0] - boxes[west.getName()][2]
        findings.check(f"macros/{edge}_pair", facing and apart > 0,
                       f"{west.getName()} ({west.getOrient()}, pins {layout.pin_side(west)}) and {east.getName()} "
                       f"({east.getOrient()}, pins {layout.pin_side(east)}), {apart:.2f} um apart")
    store = stores[0]
    left, _, _, high = boxes[store.getName()]
    findings.check("macros/capture_store", near(high, core[3]) and near(left, core[0]) and layout.pin_side(store) == "east",
                   f"{store.getName()} ({store.getOrient()}) at x = {left:.3f}, top {high:.3f} um against a core of "
                   f"{core[0]:.3f} to {core[3]:.3f} um, pins facing {layout.pin_side(store)}")

    pitch, gap, height = number(settings, "strap_pitch"), number(settings, "partition_gap"), layout.die[3] - layout.die[1]
    strips = (height + gap) / pitch
    findings.check("outline/pitch", abs(height - number(settings, "die_height")) < 1e-3 and abs(strips - round(strips)) < 1e-6,
                   f"height {height:.3f} um and gap {gap:g} um give a partition pitch of {strips:.4f} M6 strap pitches of {pitch:g} um")


def check_utilization(layout, settings, findings):
    """The routed figure is the target, so the placed cells are grown by the flow's allowance."""
    target, growth = number(settings, "target_utilization"), number(settings, "growth_allowance")
    findings.check("utilization/setting", abs(target - ROUTED_UTILIZATION) < 1e-9 and GROWTH_RANGE[0] <= growth <= GROWTH_RANGE[1],
                   f"target {target:g} (the specification's {ROUTED_UTILIZATION:g}), growth allowance {growth:g} "
                   f"(seen {GROWTH_RANGE[0]:g} to {GROWTH_RANGE[1]:g})")
    cells = taps = macros = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += layout.area(master)
        elif master.getType() == "CORE_WELLTAP":
            taps += layout.area(master)
        elif not master.getType().startswith(("CORE_SPACER", "CORE_ANTENNACELL")) and "DECAP" not in master.getName():
            cells += layout.area(master)
    core = (layout.core[2] - layout.core[0]) * (layout.core[3] - layout.core[1])
    placed = (cells + taps + macros) / core
    planned = (cells * (1 + growth) + taps + macros) / core
    findings.check("utilization/planned", abs(planned - ROUTED_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"placed {100 * placed:.1f}%, planned routed {100 * planned:.1f}% with {100 * growth:g}% growth "
                   f"(cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 over {core:.0f} um2; "
                   f"target {100 * ROUTED_UTILIZATION:g} +- {100 * UTILIZATION_TOLERANCE:g})")


def check_top_floorplan(layout, settings, findings):
    core = layout.core
    channels = layout.of_master("dcu_channel")
    stores = layout.of_master("fakeram_256x128")
    findings.check("macros/count", len(channels) == 4 and len(stores) == 4,
                   f"{len(channels)} dcu_channel and {len(stores)} fakeram_256x128 (4 and 4 planned)")
    if len(channels) != 4 or len(stores) != 4:
        return
    boxes = {inst.getName(): layout.box(inst.getBBox()) for inst in channels + stores}
    pitch, gap = number(settings, "strap_pitch"), number(settings, "partition_gap")
    column = sorted(channels, key=lambda inst: boxes[inst.getName()][1])
    order = [inst.getName() for inst in column] == [f"u_channel{index}" for index in range(4)]
    # The column stands one strip of rows in from the west edge by design: the
    # strip holds the capture ports' buffers, which would otherwise land east of
    # the column and cross the partitions. The column keeps exactly that strip,
    # rounded up to the next M4 track, so nearer or further from the edge fails.
    strip = number(settings, "port_strip")
    offsets = [boxes[inst.getName()][0] - core[0] for inst in column]
    west = all(strip - 1e-6 <= offset < strip + M4_PITCH_UM - 1e-6 for offset in offsets)
    upright = all(inst.getOrient() == "R0" for inst in column)
    steps = [boxes[b.getName()][1] - boxes[a.getName()][1] for a, b in zip(column, column[1:])]
    whole = all(abs(step / pitch - round(step / pitch)) < 1e-6 for step in steps)
    findings.check("macros/partitions", order and west and upright and whole,
                   f"u_channel0 to 3 from the south: {order}, west edges {', '.join(f'{offset:.3f}' for offset in offsets)} um "
                   f"in from the core (port strip {strip:g} um, up to the next M4 track): {west}, all R0: {upright}, "
                   f"pitches {', '.join(f'{step:.3f}' for step in steps)} um in M6 strap pitches of {pitch:g}: {whole}")
    heights = [boxes[inst.getName()][3] - boxes[inst.getName()][1] for inst in column]
    gaps = [step - height for step, height in zip(steps, heights)]
    findings.check("macros/partition_gap", all(abs(value - gap) <= pitch / 2 for value in gaps),
                   f"gaps {', '.join(f'{value:.2f}' for value in gaps)} um (about {gap:g})")

    stack = sorted(stores, key=lambda inst: boxes[inst.getName()][1])
    facing = all(layout.pin_side(inst) == "west" for inst in stack)
    store_gaps = [boxes[b.getName()][1] - boxes[a.getName()][3] for a, b in zip(stack, stack[1:])]
    column_middle = (boxes[column[0].getName()][1] + boxes[column[-1].getName()][3]) / 2
    stack_middle = (boxes[stack[0].getName()][1] + boxes[stack[-1].getName()][3]) / 2
    findings.check("macros/stores", facing and all(abs(value - number(settings, "store_gap")) <= EDGE_TOLERANCE_UM for value in store_gaps)
                   and abs(column_middle - stack_middle) <= 1.0,
                   f"pins facing west: {facing}, gaps {', '.join(f'{value:.2f}' for value in store_gaps)} um, "
                   f"stack centred {stack_middle - column_middle:+.2f} um from the partition column")

    wide = []
    for a in channels + stores:
        for b in channels + stores:
            if a.getName() >= b.getName():
                continue
            ax0, ay0, ax1, ay1 = boxes[a.getName()]
            bx0, by0, bx1, by1 = boxes[b.getName()]
            if min(ay1, by1) > max(ay0, by0):
                space, between = max(bx0 - ax1, ax0 - bx1), lambda box: min(ay1, by1) > box[1] and box[3] > max(ay0, by0) and min(ax1, bx1) <= box[0] and box[2] <= max(ax0, bx0)
            elif min(ax1, bx1) > max(ax0, bx0):
                space, between = max(by0 - ay1, ay0 - by1), lambda box: min(ax1, bx1) > box[0] and box[2] > max(ax0, bx0) and min(ay1, by1) <= box[1] and box[3] <= max(ay0, by0)
            else:
                continue
            if any(between(box) for name, box in boxes.items() if name not in (a.getName(), b.getName())):
                continue
            if space > CHANNEL_LIMIT_UM:
                wide.append(f"{a.getName()} to {b.getName()} {space:.2f} um")
    findings.check("channels", not wide, f"{len(wide)} channels between macros or partitions wider than {CHANNEL_LIMIT_UM:g} um" + (f": {', '.join(wide)}" if wide else ""))

    # the ring head stands in the south-east corner, beyond the stores and below the lowest
    east_of = max(boxes[inst.getName()][2] for inst in stack)
    south_of = boxes[stack[0].getName()][1]
    head = [inst for inst in layout.block.getInsts() if re.match(r"(u_ring_node|u_ring_reset_sync)\.", inst.getName())]
    astray = [inst.getName() for inst in head if not (layout.box(inst.getBBox())[0] >= east_of and layout.box(inst.getBBox())[3] <= south_of)]
    findings.check("ring_head", bool(head) and not astray,
                   f"{len(head) - len(astray)} of {len(head)} ring head registers east of x = {east_of:.2f} and south of y = {south_of:.2f} um"
                   + (f"; not: {', '.join(astray[:3])}" if astray else ""))


class Chains:
    """Scan chains traced from each scan_in port through buffers and inverters, flop SI to QN, and a partition's scan_in to its scan_out."""

    def __init__(self, layout, partition_roots):
        self.layout, self.partition_roots = layout, partition_roots

    @staticmethod
    def is_scan_flop(inst):
        return inst.getMaster().getName().startswith("SDFH")

    @staticmethod
    def single_input(inst):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock() else None

    def next_stops(self, net):
        """The scan inputs, partition scan pins and ports that a net reaches through buffers and inverters."""
        stops, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            stops += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if self.is_scan_flop(inst) and pin == "SI":
                    stops.append(("flop", inst))
                elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                    stops.append(("partition", iterm))
                elif (through := self.single_input(inst)) is not None:
                    frontier.append(through[1].getNet())
        return stops

    def root(self, iterm):
        """The input port that clocks a pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            net = iterm.getNet()
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            if inst.getMaster().getName().startswith("ICG"):
                iterm = inst.findITerm("CLK")
            elif (through := self.single_input(inst)) is not None:
                iterm = through[0]
            else:
                return None
        return None

    def trace(self, index):
        """(elements, roots, end, fault): each element a flop or a partition's chain."""
        start = self.layout.block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            return [], set(), None, f"scan_in[{index}] is missing or unconnected"
        net, elements, roots = start.getNet(), [], set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                return elements, roots, None, f"after {len(elements)} elements the chain reaches {len(stops)} scan inputs or ports, not one"
            kind, item = stops[0]
            if kind == "port":
                return elements, roots, item, None
            if kind == "flop":
                if any(item is element for element in elements):
                    return elements, roots, None, f"the chain loops at {item.getName()}"
                elements.append(item)
                roots.add(self.root(item.findITerm("CLK")))
                net = item.findITerm("QN").getNet()
                continue
            bit = re.fullmatch(r"scan_in\[(\d+)\]", item.getMTerm().getName())
            partition = item.getInst()
            outlet = partition.findITerm(f"scan_out[{bit[1]}]")
            clock_pin = self.partition_roots[int(bit[1])] if int(bit[1]) < len(self.partition_roots) else None
            if outlet is None or clock_pin is None:
                return elements, roots, None, f"{partition.getName()}/scan_in[{bit[1]}] has no scan_out or chain clock"
            elements.append(item)
            roots.add(self.root(partition.findITerm(clock_pin)))
            net = outlet.getNet()


def is_partition(element):
    return isinstance(element, odb.dbITerm)


def synchronizer_first_stage(name):
    plain = name.replace("\\", "")
    return any(f"{sync}.stage[0]" in plain for sync in SYNCHRONIZERS)


def check_chains(layout, settings, target, findings, partition_roots):
    wanted = target["chains"]
    ports = sorted(bterm.getName() for bterm in layout.block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    setting = settings["scan_chains"].split()
    findings.check("scan/count", len(ports) == len(wanted) and len(setting) == len(wanted),
                   f"{len(ports)} scan_in ports and {len(setting)} chains in the flow's settings ({len(wanted)} planned)")
    flops = [inst for inst in layout.block.getInsts() if Chains.is_scan_flop(inst)]
    chains, on_chains = Chains(layout, partition_roots), set()
    for index, root in enumerate(wanted):
        elements, roots, end, fault = chains.trace(index)
        flops_here = [element for element in elements if not is_partition(element)]
        setting_root = setting[index] if index < len(setting) else None
        planned = setting_root == root or (setting_root == "-" and not flops_here)
        if fault is None and end != f"scan_out[{index}]":
            fault = f"the chain ends at {end}"
        if fault is None and roots != {root}:
            fault = f"the chain's elements are clocked from {sorted(str(one) for one in roots)}"
        last = elements[-1] if elements else None
        if fault is None and last is not None and not is_partition(last) and synchronizer_first_stage(last.getName()):
            fault = f"the chain ends on the synchronizer stage {last.getName()}"
        if fault is None and not elements:
            fault = "the chain holds nothing"
        # the partitions' chains come first, in order, and the level's own flops follow them
        joined = [position for position, element in enumerate(elements) if is_partition(element)]
        if fault is None and joined and joined[-1] != len(joined) - 1:
            fault = f"{joined[-1] + 1 - len(joined)} of its flops come ahead of {elements[joined[-1]].getInst().getName()}'s chain"
        names = [elements[position].getInst().getName() for position in joined]
        if fault is None and names != sorted(names):
            fault = f"the partitions' chains follow in the order {', '.join(names)}"
        if fault is None and not planned:
            fault = f"the flow's settings put it on {setting_root}"
        on_chains |= {element.getName() for element in flops_here}
        partitions = len(elements) - len(flops_here)
        findings.check(f"scan/chain{index}", fault is None,
                       fault or f"scan_in[{index}] to scan_out[{index}] on {root}: {len(flops_here)} flops" + (f" and {partitions} partition chains" if partitions else ""))
    loose = [inst.getName() for inst in flops if inst.getName() not in on_chains]
    findings.check("scan/stitched", bool(flops) and not loose,
                   f"{len(flops) - len(loose)} of {len(flops)} scan flops on a chain" + (f"; not: {', '.join(loose[:3])}" if loose else ""))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        sys.exit(f"usage: openroad -python -no_splash -exit {sys.argv[0]} {{{' | '.join(TARGETS)}}} DATABASE")
    level, path = sys.argv[1], sys.argv[2]
    target, settings = TARGETS[level], read_settings(level)
    layout = Layout(path)
    findings = Findings(level)
    if layout.block.getName() != settings["top"]:
        findings.check("design", False, f"{path} holds {layout.block.getName()}, not {settings['top']}")

    check_layers(layout, settings, target, findings)
    check_pins(layout, target, findings)
    check_keepouts(layout, settings, findings)
    if level == "dcu_channel":
        check_ring_tracks(layout, findings)
        check_channel_floorplan(layout, settings, findings)
        check_utilization(layout, settings, findings)
        check_chains(layout, settings, target, findings, [])
    else:
        partition_roots = read_settings("dcu_channel")["scan_chains"].split()
        check_top_floorplan(layout, settings, findings)
        check_chains(layout, settings, target, findings, partition_roots)

    sys.exit(findings.finish())


main()
