"""Compares the hold slack at each partition input pin as the top reads it,
through the partition's timing view, with the same pin's worst hold path in
the flat design. The gap is what the view leaves out (the partition's
interior derates among it); the top's hold repair allows for it at the
partitions' pins. A probe, not a check: it prints figures and passes no
judgement, but a session that fails or measures nothing stops it."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import common  # noqa: E402


def session(corner, sdc, netlists, spefs, view):
    environment = dict(os.environ)
    environment.update({
        "CHECK_CORNER": corner, "CHECK_SDC": str(sdc), "CHECK_DB": "", "CHECK_TOP": "dcu_top",
        "CHECK_NETLISTS": " ".join(str(path) for path in netlists),
        "CHECK_SPEFS": " ".join(str(part) for part in spefs), "CHECK_ESTIMATE": "0",
        "PROBE_VIEW": str(view or ""),
    })
    result = common.tool(["sta", "-no_init", "-no_splash", "-exit", Path(__file__).with_suffix(".tcl")],
                         common.SESSION_TIMEOUT_S, environment)
    if result.returncode != 0 or "PROBE DONE" not in result.stdout:
        sys.exit(f"the {'view' if view else 'flat'} session failed:\n{(result.stdout + result.stderr)[-3000:]}")
    pins = {}
    for line in result.stdout.splitlines():
        if line.startswith("PIN\t"):
            _, pin, slack, start, end = line.split("\t")
            pins[pin] = (float(slack), start, end)
    if not pins:
        sys.exit(f"the {'view' if view else 'flat'} session timed no partition pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's routed netlist and its parasitics folder, NETLIST:FOLDER")
    parser.add_argument("--partition", required=True, help="the partition's routed netlist and its parasitics folder")
    parser.add_argument("--view", required=True, help="the partition's timing view at the corner")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()
    top_netlist, top_spef = arguments.top.split(":")
    part_netlist, part_spef = arguments.partition.split(":")
    spef = {name: common.existing(Path(folder) / f"{arguments.corner}.spef", "parasitics")
            for name, folder in (("dcu_top", top_spef), ("dcu_channel", part_spef))}
    sdc = common.existing(common.ROOT / "constraints" / f"dcu_top.{arguments.mode}.sdc", "constraints")
    view = session(arguments.corner, sdc, [top_netlist], ["dcu_top", spef["dcu_top"]], arguments.view)
    flat = session(arguments.corner, sdc, [top_netlist, part_netlist],
                   ["dcu_top", spef["dcu_top"], "dcu_channel", spef["dcu_channel"]], None)
    rows = sorted(((view[pin][0] - flat[pin][0], pin) for pin in view if pin in flat), reverse=True)
    print(f"{len(rows)} partition pins timed both ways ({len(view)} on the view, {len(flat)} flat), "
          f"{arguments.mode} at {arguments.corner}")
    gaps = sorted(gap for gap, _ in rows)
    print(f"gap, view minus flat (ps): median {gaps[len(gaps) // 2]:.1f}, largest {gaps[-1]:.1f}, smallest {gaps[0]:.1f}")
    print("largest gaps:")
    for gap, pin in rows[:arguments.show]:
        print(f"  {gap:6.1f}  {pin}: view {view[pin][0]:.1f}, flat {flat[pin][0]:.1f} ({flat[pin][1]} to {flat[pin][2]})")
    print("lowest flat slack:")
    for pin in sorted(flat, key=lambda pin: flat[pin][0])[:arguments.show]:
        shown = f"view {view[pin][0]:.1f}" if pin in view else "no check on the view"
        print(f"  {flat[pin][0]:6.1f}  {pin}: {shown} ({flat[pin][1]} to {flat[pin][2]})")


if __name__ == "__main__":
    main()
