#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
CHECKS = ROOT / "scripts" / "checks"
SCRATCH = ROOT / "build" / "checks"
BASE = SCRATCH / "base"
TRIAL = SCRATCH / "trial"
TOP = SCRATCH / "top"
FLAT = SCRATCH / "flat"
BAD = SCRATCH / "bad"
GRID = SCRATCH / "grid"
SIGNOFF = ROOT / "build" / "signoff"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
ODB_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]
TIMEOUT_S = 7200

os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")


def step(command, log, **environment):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S,
                                env={**os.environ, **{key: str(value) for key, value in environment.items()}})
    if result.returncode != 0 or "TRIAL DONE" not in log.read_text():
        sys.exit(f"run_checks_tests: {' '.join(map(str, command))} failed, see {log}")


def prepare(refresh):
    stages = ("7_place", "4_scan", "3_pdn")
    if refresh or not all((BASE / f"dcu_channel.{stage}.odb").is_file() for stage in stages):
        BASE.mkdir(parents=True, exist_ok=True)
        for stage in stages:
            shutil.copy2(ROOT / "build" / "dcu_channel" / f"{stage}.odb", BASE / f"dcu_channel.{stage}.odb")
        shutil.rmtree(TRIAL, ignore_errors=True)
        shutil.rmtree(TOP, ignore_errors=True)
        shutil.rmtree(FLAT, ignore_errors=True)
    if not (TRIAL / "late_sinks.odb").is_file():
        step(OPENROAD + [CASES / "make_trial_tree.tcl"], TRIAL / "make_trial_tree.log",
             TRIAL_DB=BASE / "dcu_channel.7_place.odb", TRIAL_OUT=TRIAL)
    if not (TRIAL / "hold_heavy.odb").is_file():
        step(OPENROAD + [CASES / "make_hold_heavy.tcl"], TRIAL / "make_hold_heavy.log", TRIAL_OUT=TRIAL)
    if not (TRIAL / "slvt_heavy.odb").is_file():
        step(ODB_PYTHON + [CASES / "make_slvt_heavy.py", TRIAL / "tree.odb", TRIAL / "slvt_heavy.odb"], TRIAL / "make_slvt_heavy.log")
    if not (TOP / "top_wide_channel.odb").is_file():
        step(OPENROAD + [CASES / "write_abstract.tcl"], TOP / "write_abstract.log", TRIAL_DB=TRIAL / "tree.odb", TRIAL_OUT=TOP)
        step(OPENROAD + [CASES / "make_trial_top.tcl"], TOP / "make_trial_top.log", TRIAL_OUT=TOP)
    if not (FLAT / "FF.spef").is_file():
        for corner in ("SS", "FF"):
            step(OPENROAD + [CASES / "make_flat_views.tcl"], FLAT / f"make_flat_views_{corner}.log",
                 TRIAL_DB=TRIAL / "tree.odb", TRIAL_OUT=FLAT, TRIAL_CORNER=corner)
    if refresh or not (GRID / "gap.odb").is_file():
        grid = ROOT / "build" / "dcu_top" / "3_pdn.odb"
        if not grid.is_file():
            sys.exit(f"run_checks_tests: {grid} is missing; make LEVEL=dcu_top pdn first")
        GRID.mkdir(parents=True, exist_ok=True)
        shutil.copy2(grid, GRID / "top.3_pdn.odb")
        step(ODB_PYTHON + [CASES / "make_grid_gap.py", GRID / "top.3_pdn.odb", GRID / "gap.odb", "u_channel2", "VDD"],
             GRID / "make_grid_gap.log")
    without_ff = BAD / "parasitics_without_ff"
    without_ff.mkdir(parents=True, exist_ok=True)
    shutil.copy2(FLAT / "SS.spef", without_ff / "SS.spef")
    (without_ff / "FF.spef").unlink(missing_ok=True)

    # a clock gate whose test enable is tied low, so that its entry flops stop during shift
    netlist = BAD / "dcu_channel.7_place.v"
    environment = {**os.environ, "CHECK_DB": str(BASE / "dcu_channel.7_place.odb"), "CHECK_OUT": str(netlist)}
    subprocess.run(OPENROAD + [CHECKS / "write_netlist.tcl"], env=environment, capture_output=True, timeout=TIMEOUT_S, check=True)
    text = netlist.read_text()
    gate = re.search(r"(ICGx1_ASAP7_75t_R \\u_fifo\.g_entry\[0\]\S*\s+\(.*?\.SE\()([^)]*)(\))", text, re.S)
    if gate is None:
        sys.exit("run_checks_tests: no clock gate of FIFO entry 0 in the netlist")
    (BAD / "gate_test_enable_low.v").write_text(text[:gate.start(2)] + "1'b0" + text[gate.end(2):])

    # each level's views with every setup and hold check 20 ps lower, and one
    # with a line that is not Liberty
    for level in ("dcu_channel", "dcu_top"):
        for corner in ("ss", "ff"):
            view = ROOT / "build" / level / f"{level}.{corner}.lib"
            if not view.is_file():
                sys.exit(f"run_checks_tests: {view} is missing; make LEVEL={level} views first")
            lowered = re.sub(r"(timing_type : (?:setup|hold)_rising;.*?)(?=\n\s*\}\n\s*\}\n)",
                             lambda check: re.sub(r'values\("(-?[\d.]+)"\)', lambda value: f'values("{float(value[1]) - 20:.5f}")', check[1]),
                             view.read_text(), flags=re.S)
            (BAD / f"{level}.{corner}.lowered.lib").write_text(lowered)
    garbled = (ROOT / "build" / "dcu_top" / "dcu_top.ff.lib").read_text().replace("timing() {", "timing() { ??", 1)
    (BAD / "dcu_top.ff.garbled.lib").write_text(garbled)


def cases(signoff):
    python = [sys.executable]
    tree = ["--db", TRIAL / "tree.odb", "--estimate"]
    scheduled = ["--db", TRIAL / "scheduled.odb", "--estimate", "--schedule", f"dcu_channel={CASES / 'skew_schedule.tcl'}"]
    late = ["--db", TRIAL / "late_sinks.odb", "--estimate", "--schedule", f"dcu_channel={CASES / 'skew_schedule.tcl'}"]
    channel_netlist = ["--netlist", f"dcu_channel={FLAT / 'dcu_channel.v'}"]
    top_netlists = ["--netlist", f"dcu_top={ROOT / 'build' / 'dcu_top' / 'synth.v'}", "--netlist", f"dcu_channel={FLAT / 'dcu_channel.v'}"]
    routed = [argument for level in ("dcu_top", "dcu_channel") for argument in
              ("--netlist", f"{level}={signoff / level / 'layout' / 'final.v'}", "--parasitics", f"{level}={signoff / level / 'parasitics'}")]
    routed_channel = ["--db", ROOT / "build" / "dcu_channel" / "final.odb", "--parasitics", f"dcu_channel={signoff / 'dcu_channel' / 'parasitics'}"]
    copies_alone = routed + ["--schedule", f"dcu_top={CASES / 'top_schedule_empty.tcl'}"]

    def views(level, ss=None, ff=None):
        built = ROOT / "build" / level
        return python + [CHECKS / "views.py", "--level", level] + routed + [
            "--view", f"SS={ss or built / f'{level}.ss.lib'}", "--view", f"FF={ff or built / f'{level}.ff.lib'}"]
    return [
        ("utilization", "placed partition, before the tree and repair", "fail",
         ODB_PYTHON + [CHECKS / "utilization.py", BASE / "dcu_channel.7_place.odb"]),
        ("utilization", "the flow's top floorplan", "fail", ODB_PYTHON + [CHECKS / "utilization.py", TOP / "top.odb"]),
        ("utilization", "top floorplan, one store moved 5 um north", "fail", ODB_PYTHON + [CHECKS / "utilization.py", TOP / "top_wide_channel.odb"]),
        ("insertion", "trial tree", "pass", python + [CHECKS / "insertion.py"] + tree),
        ("insertion", "trial tree, one flop behind 16 buffers", "fail", python + [CHECKS / "insertion.py"] + late[:3]),
        ("skew", "trial tree, write clocks scheduled", "pass", python + [CHECKS / "skew.py"] + scheduled),
        ("skew", "trial tree, one flop behind 16 buffers", "fail", python + [CHECKS / "skew.py"] + late),
        ("schedule", "trial tree, write clocks scheduled", "pass", python + [CHECKS / "schedule.py"] + scheduled),
        ("schedule", "FF target copied from SS (DR-10)", "fail",
         python + [CHECKS / "schedule.py"] + scheduled[:3] + ["--schedule", f"dcu_channel={CASES / 'skew_schedule_wrong_ff.tcl'}"]),
        ("schedule", "routed top, the partition's rows in each copy", "pass", python + [CHECKS / "schedule.py"] + copies_alone),
        ("schedule", "routed top, 150 fF on one copy's lane 1 read clock", "fail",
         python + [CHECKS / "schedule.py"] + copies_alone + ["--sdc", CASES / "schedule_late_copy.sdc"]),
        ("port_skew", "trial tree", "pass", python + [CHECKS / "port_skew.py"] + tree),
        ("port_skew", "trial tree, one port register behind 4 buffers", "fail", python + [CHECKS / "port_skew.py"] + late[:3]),
        ("hold_buffers", "trial tree", "pass", ODB_PYTHON + [CHECKS / "hold_buffers.py", TRIAL / "tree.odb"]),
        ("hold_buffers", "hold repair with a 100 ps margin", "fail", ODB_PYTHON + [CHECKS / "hold_buffers.py", TRIAL / "hold_heavy.odb"]),
        ("slvt", "trial tree", "pass", ODB_PYTHON + [CHECKS / "slvt.py", TRIAL / "tree.odb"]),
        ("slvt", "three cells in four swapped to SLVT", "fail", ODB_PYTHON + [CHECKS / "slvt.py", TRIAL / "slvt_heavy.odb"]),
        ("flat_timing", "trial partition netlist with its SPEF", "fail",
         python + [CHECKS / "flat_timing.py"] + channel_netlist + ["--parasitics", f"dcu_channel={FLAT}"]),
        ("flat_timing", "partition SPEF missing at FF", "error",
         python + [CHECKS / "flat_timing.py"] + channel_netlist + ["--parasitics", f"dcu_channel={BAD / 'parasitics_without_ff'}"]),
        ("flat_timing", "top netlist without its SPEF", "error",
         python + [CHECKS / "flat_timing.py"] + top_netlists + ["--parasitics", f"dcu_channel={FLAT}"]),
        ("flat_timing", "synthesized top and trial partition, estimated", "fail",
         python + [CHECKS / "flat_timing.py"] + top_netlists + ["--parasitics", f"dcu_channel={FLAT}", "--estimate"]),
        ("clock_slew", "routed partition, the project's constraints", "pass", python + [CHECKS / "clock_slew.py"] + routed_channel),
        ("clock_slew", "routed partition, a clock without a limit", "fail",
         python + [CHECKS / "clock_slew.py"] + routed_channel + ["--corners", "SS", "--mode", f"func={CASES / 'clock_slew_unlimited.sdc'}"]),
        ("clock_slew", "routed partition, a 50 ps clock-path limit", "fail",
         python + [CHECKS / "clock_slew.py"] + routed_channel + ["--corners", "SS", "--mode", f"func={CASES / 'clock_slew_limit.sdc'}"]),
        ("grid_joins", "the top's power grid", "pass", ODB_PYTHON + [CHECKS / "grid_joins.py", GRID / "top.3_pdn.odb"]),
        ("grid_joins", "one partition strap without its M6 to M7 vias", "fail",
         ODB_PYTHON + [CHECKS / "grid_joins.py", GRID / "gap.odb"]),
        ("views", "the partition's views", "pass", views("dcu_channel")),
        ("views", "the partition's views, every check 20 ps lower", "fail",
         views("dcu_channel", BAD / "dcu_channel.ss.lowered.lib", BAD / "dcu_channel.ff.lowered.lib")),
        ("views", "the partition's view at FF missing", "error", views("dcu_channel", ff=BAD / "dcu_channel.ff.missing.lib")),
        ("views", "the top's views", "pass", views("dcu_top")),
        ("views", "the top's views, every check 20 ps lower", "fail",
         views("dcu_top", BAD / "dcu_top.ss.lowered.lib", BAD / "dcu_top.ff.lowered.lib")),
        ("views", "the top's view at FF with a line that is not Liberty", "error", views("dcu_top", ff=BAD / "dcu_top.ff.garbled.lib")),
        ("xprop", "the RTL", "pass", python + [CHECKS / "xprop.py"]),
        ("xprop", "sequencer state without reset", "fail", python + [CHECKS / "xprop.py", "--patch", CASES / "xprop_state_reset.patch"]),
        ("scan_swap", "partition's scan swap", "pass", ODB_PYTHON + [CHECKS / "scan_swap.py", BASE / "dcu_channel.3_pdn.odb", BASE / "dcu_channel.4_scan.odb"]),
        ("scan_swap", "placed partition against its scan swap, whose port buffers and stitching change connections", "fail",
         ODB_PYTHON + [CHECKS / "scan_swap.py", BASE / "dcu_channel.4_scan.odb", BASE / "dcu_channel.7_place.odb"]),
        ("scan_shift", "placed partition", "pass", python + [CHECKS / "scan_shift.py", "--db", BASE / "dcu_channel.7_place.odb"]),
        ("scan_shift", "partition before stitching", "fail", python + [CHECKS / "scan_shift.py", "--db", BASE / "dcu_channel.4_scan.odb"]),
        ("scan_shift", "FIFO entry clock gate with its test enable low", "fail",
         python + [CHECKS / "scan_shift.py", "--netlist", BAD / "gate_test_enable_low.v"]),
    ]


def outcome(code, output):
    if code == 0 and re.search(r"^CHECK \S+ NONE ", output, re.M):
        return "none"
    if code == 0 and re.search(r"^CHECK \S+ PASS ", output, re.M) and not re.search(r"^CHECK \S+ FAIL ", output, re.M):
        return "pass"
    if code == 1 and re.search(r"^CHECK \S+ FAIL ", output, re.M):
        return "fail"
    if code == 2 and re.search(r"^CHECK \S+ ERROR ", output, re.M) and not re.search(r"^CHECK \S+ PASS ", output, re.M):
        return "error"
    return f"exit {code}"


def main():
    parser = argparse.ArgumentParser(description="runs each of the project's checks on good and bad inputs")
    parser.add_argument("--refresh", action="store_true", help="copy the flow's placed partition again and remake the inputs")
    parser.add_argument("--only", nargs="+", help="checks to run")
    parser.add_argument("--signoff", type=Path, default=SIGNOFF, help="the folder of make signoff's runs, whose routed levels the flat cases read")
    arguments = parser.parse_args()
    prepare(arguments.refresh)
    misses = 0
    log = SCRATCH / "tests"
    log.mkdir(parents=True, exist_ok=True)
    for number, (check, description, expected, command) in enumerate(cases(arguments.signoff), 1):
        if arguments.only and check not in arguments.only:
            continue
        result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
        output = result.stdout + result.stderr
        (log / f"{number:02d}-{check}.log").write_text(output)
        seen = outcome(result.returncode, output)
        misses += seen != expected
        lines = [line for line in output.splitlines() if line.startswith("CHECK ")]
        telling = next((line for line in lines if re.match(r"CHECK \S+ (FAIL|ERROR|NONE) ", line)), lines[0] if lines else "no result line")
        print(f"{'ok  ' if seen == expected else 'MISS'} {check:13} {expected:5} {seen:7} {description}: {telling}", flush=True)
    print(f"{misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
