"""Processes of the flow: none starts a design tool while it holds a design.

Two parts:

1. Every Tcl script of the flow (flow/**/*.tcl), which openroad runs with a
   design loaded or about to be, is read for 'exec' and 'open "|...' of a
   design tool (openroad, sta, yosys, klayout, magic, netgen, iverilog,
   verilator). Each is a fault, since the parent keeps its design while the
   child loads and works on another, and the child outlives a parent that is
   killed.

2. The ECO stage's make recipe is run (make LEVEL=dcu_top of
   build/dcu_top/12_eco.odb, in a copy of the project whose build folder
   holds placeholder inputs) with a stand-in openroad first on PATH. The
   stand-in loads nothing: it plays the stage's steps by the queue protocol
   that flow/lib/eco.tcl writes (the scenario below names what each round
   does), and records when each process starts and ends and its parent. The
   stand-in does not run eco.tcl, so this part tests the chaining of the
   processes, not the ECO's own decisions. It fails when two stand-ins are
   alive at once, when a stand-in's parent is not the process that make
   started for the stage, when the steps differ from the scenario's, when a
   stand-in is left alive after make ends, or when the stage's database is
   missing. It then kills the stage's process while a round runs and fails
   if the round outlives it by more than three seconds or the database
   appears, and makes a round fail and fails if make passes or the database
   appears.

    python3 tests/eco_chain/test_eco_chain.py [--root TREE]

--root names the project tree to test (default: this one).
"""
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

DESIGN_TOOLS = {"openroad", "sta", "yosys", "klayout", "magic", "netgen", "iverilog", "verilator"}
EXEC = re.compile(r"(?<![\w:$])exec\s+(.*)")
PIPE = re.compile(r"\bopen\s+\"?\|\s*(\S+)")
REDIRECT = re.compile(r"^\d?(>>?|<<?|>&|2>&1|>@|<@|2>@1|\|&?)[@&]?$")
REDIRECT_ATTACHED = re.compile(r"^\d?(>>?|<<?|>&|>@|<@|2>@)\S+$")

# The stand-in openroad. It records each process in a registry folder,
# checks that no other stand-in is alive, and plays its step.
STAND_IN = r'''#!/usr/bin/env python3
import json, os, sys, time
from pathlib import Path
registry = Path(os.environ["STAND_IN_REGISTRY"])
scenario = json.loads(os.environ["STAND_IN_SCENARIO"])
script = sys.argv[-1]
build = Path(os.environ["BUILD"])
step = os.environ.get("ECO_STEP", "")
round_ = os.environ.get("ECO_ROUND", "")
me = {"pid": os.getpid(), "ppid": os.getppid(), "script": os.path.basename(script), "step": step,
      "round": round_, "start": time.time()}
alive = []
for entry in registry.glob("*.start"):
    other = json.loads(entry.read_text())
    if not (registry / f"{other['pid']}.end").exists() and Path(f"/proc/{other['pid']}").exists():
        alive.append(other["pid"])
me["others_alive"] = alive
(registry / f"{os.getpid()}.start").write_text(json.dumps(me))

def end(status):
    (registry / f"{os.getpid()}.end").write_text(json.dumps({"status": status, "end": time.time()}))
    sys.exit(status)

def queue(lines):
    (build / "12_eco.next").write_text("".join(line + "\n" for line in lines))

time.sleep(0.3)
flow = Path(script).resolve().parent
if me["script"] == "extract.tcl":
    if not Path(os.environ["DB"]).exists():
        end(3)
    Path(os.environ["SPEF"]).write_text("spef of " + os.environ["DB"])
    end(0)
if me["script"] != "eco.tcl" or step not in ("start", "round", "route"):
    print(f"stand-in: {me['script']} with ECO_STEP '{step}' is no step of the ECO's chain", file=sys.stderr)
    end(2)
eco = script
extract = str(flow / "extract.tcl")
if step == "start":
    queue([f"{extract} LOG={build}/12_eco.extract.log DB={build}/11_route.odb SPEF={build}/12_eco.spef",
           f"{eco} ECO_STEP=round ECO_ROUND=1 ECO_INPUT=11_route.odb ECO_CHANGED=0 ECO_CLOCK_AGAIN=0"])
    end(0)
if step == "route":
    unrouted = build / f"12_eco.round{round_}.unrouted.odb"
    if not unrouted.exists():
        end(3)
    (build / f"12_eco.round{round_}.odb").write_text("routed")
    unrouted.unlink()
    end(0)
if not (build / os.environ["ECO_INPUT"]).exists() or not (build / "12_eco.spef").exists():
    end(3)
action = scenario[round_]
if action == "hang":
    time.sleep(60)
    end(0)
if action == "fail":
    end(1)
if action == "final":
    (build / "12_eco.odb.part").write_text("eco")
    end(0)
lines = []
if action == "full route":
    (build / f"12_eco.round{round_}.unrouted.odb").write_text("unrouted")
    lines.append(f"{eco} ECO_STEP=route ECO_ROUND={round_}")
else:
    (build / f"12_eco.round{round_}.odb").write_text("routed")
following = int(round_) + 1
lines.append(f"{extract} LOG={build}/12_eco.round{round_}.extract.log DB={build}/12_eco.round{round_}.odb "
             f"SPEF={build}/12_eco.spef")
lines.append(f"{eco} ECO_STEP=round ECO_ROUND={following} ECO_INPUT=12_eco.round{round_}.odb "
             f"ECO_CHANGED=1 ECO_CLOCK_AGAIN=0")
queue(lines)
end(0)
'''

# round 1 ends its incremental route on DRT-1231, round 2 routes, round 3 ends
SCENARIO = {"1": "full route", "2": "routed", "3": "final"}
EXPECTED = [("eco.tcl", "start", ""), ("extract.tcl", "", ""), ("eco.tcl", "round", "1"),
            ("eco.tcl", "route", "1"), ("extract.tcl", "", ""), ("eco.tcl", "round", "2"),
            ("extract.tcl", "", ""), ("eco.tcl", "round", "3")]

# what make -o takes as made: the stage's input database and the partition views
INPUTS = ["build/dcu_top/11_route.odb", "build/dcu_channel/dcu_channel.lef"] + \
    [f"build/dcu_channel/dcu_channel.{corner}.lib" for corner in ("ss", "tt", "ff")]


def tcl_faults(root):
    faults = []
    for path in sorted((root / "flow").rglob("*.tcl")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            programs = []
            for match in EXEC.finditer(code):
                words = match.group(1).replace("[", " ").replace("]", " ").split()
                index = 0
                while index < len(words):
                    if REDIRECT.match(words[index]):
                        index += 2
                    elif REDIRECT_ATTACHED.match(words[index]) or words[index] == "--":
                        index += 1
                    else:
                        break
                if index < len(words):
                    programs.append(words[index])
            programs += [match.group(1) for match in PIPE.finditer(code)]
            for program in programs:
                if os.path.basename(program.strip('"{}')) in DESIGN_TOOLS:
                    faults.append(f"{path.relative_to(root)}:{number}: starts {program}: {line.strip()}")
    return faults


def project_copy(root, folder):
    work = Path(folder)
    for entry in root.iterdir():
        if entry.name not in ("build", ".git"):
            (work / entry.name).symlink_to(entry)
    for name in INPUTS:
        path = work / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"placeholder {name}\n")
    bin_folder = work / "stand-in-bin"
    bin_folder.mkdir()
    stand_in = bin_folder / "openroad"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    registry = work / "registry"
    registry.mkdir()
    return work, bin_folder, registry


def start_make(work, bin_folder, registry, scenario):
    command = ["make", "--no-print-directory", "LEVEL=dcu_top", "build/dcu_top/12_eco.odb"]
    for name in INPUTS:
        command += ["-o", name]
    environment = {**os.environ, "MAKEFLAGS": "", "PATH": f"{bin_folder}:{os.environ['PATH']}",
                   "STAND_IN_REGISTRY": str(registry), "STAND_IN_SCENARIO": json.dumps(scenario)}
    return subprocess.Popen(command, cwd=work, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, start_new_session=True)


def processes(registry):
    found = []
    for entry in registry.glob("*.start"):
        record = json.loads(entry.read_text())
        end = registry / f"{record['pid']}.end"
        record.update(json.loads(end.read_text()) if end.exists() else {"status": None, "end": None})
        found.append(record)
    return sorted(found, key=lambda record: record["start"])


def parent_command(pid):
    try:
        return Path(f"/proc/{pid}/cmdline").read_bytes().replace(b"\0", b" ").decode()
    except OSError:
        return ""


def alive(pid):
    try:
        state = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[0]
    except OSError:
        return False
    return state != "Z"


def chain_faults(root):
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        work, bin_folder, registry = project_copy(root, folder)
        make = start_make(work, bin_folder, registry, SCENARIO)
        parents = {}
        deadline = time.time() + 120
        while make.poll() is None and time.time() < deadline:
            for record in processes(registry):
                parents.setdefault(record["ppid"], parent_command(record["ppid"]))
            time.sleep(0.05)
        if make.poll() is None:
            os.killpg(make.pid, signal.SIGKILL)
            faults.append("the stage did not end within 120 s")
        output = make.communicate()[0]
        records = processes(registry)
        steps = [(record["script"], record["step"], record["round"]) for record in records]
        if steps != EXPECTED:
            faults.append(f"steps {steps}, not {EXPECTED}")
        for record in records:
            if record["others_alive"]:
                faults.append(f"{record['script']} {record['step']} {record['round']} started while "
                              f"{record['others_alive']} were alive")
            if record["ppid"] in {other["pid"] for other in records}:
                faults.append(f"{record['script']} {record['step']} {record['round']} was started by another "
                              f"openroad process")
            if alive(record["pid"]):
                faults.append(f"{record['script']} {record['step']} {record['round']} is alive after make ended")
        drivers = {record["ppid"] for record in records}
        if len(drivers) > 1:
            faults.append(f"{len(drivers)} parents started the stage's processes: "
                          f"{[parents.get(pid, '?') for pid in drivers]}")
        if make.returncode != 0:
            faults.append(f"make ended with status {make.returncode}: {output[-1500:]}")
        if not (work / "build/dcu_top/12_eco.odb").exists():
            faults.append("no build/dcu_top/12_eco.odb after the stage")
        print(f"chain: {len(records)} processes, {len(drivers)} parent(s): "
              f"{' / '.join(sorted(set(parents.get(pid, '?')[:80] for pid in drivers)))}")

    # the stage's process killed while round 1 runs
    with tempfile.TemporaryDirectory() as folder:
        work, bin_folder, registry = project_copy(root, folder)
        make = start_make(work, bin_folder, registry, {"1": "hang"})
        round_one = None
        deadline = time.time() + 60
        while make.poll() is None and time.time() < deadline and round_one is None:
            round_one = next((record for record in processes(registry) if record["step"] == "round"), None)
            time.sleep(0.05)
        if round_one is None:
            faults.append("kill: round 1 never started")
            if make.poll() is None:
                os.killpg(make.pid, signal.SIGKILL)
            make.communicate()
        else:
            os.kill(round_one["ppid"], signal.SIGKILL)
            make.communicate(timeout=60)
            time.sleep(3)
            if alive(round_one["pid"]):
                faults.append("kill: round 1 outlived, by 3 s, the stage's process that make waits for")
                os.kill(round_one["pid"], signal.SIGKILL)
            if make.returncode == 0:
                faults.append("kill: make passed with the stage's process killed")
            if (work / "build/dcu_top/12_eco.odb").exists():
                faults.append("kill: build/dcu_top/12_eco.odb written although the stage was killed")

    # a round that fails
    with tempfile.TemporaryDirectory() as folder:
        work, bin_folder, registry = project_copy(root, folder)
        make = start_make(work, bin_folder, registry, {"1": "routed", "2": "fail"})
        make.communicate(timeout=120)
        steps = [(record["script"], record["step"], record["round"]) for record in processes(registry)]
        if make.returncode == 0:
            faults.append("fail: make passed with round 2 failed")
        if steps and steps[-1] != ("eco.tcl", "round", "2"):
            faults.append(f"fail: {steps[-1]} ran after round 2 failed")
        if (work / "build/dcu_top/12_eco.odb").exists():
            faults.append("fail: build/dcu_top/12_eco.odb written although round 2 failed")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    args = parser.parse_args()
    root = args.root.resolve()
    failed = 0
    for name, check in (("scripts", tcl_faults), ("ECO chain", chain_faults)):
        faults = check(root)
        if faults:
            failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults:
                print(f"  {fault}")
        else:
            print(f"pass {name}")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
