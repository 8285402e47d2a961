"""Runs stages of a level again from the input databases of a finished or
running build and compares each output with the build's own: the database's
content (DEF and netlist written from it) and the stage's report lines. The
repeat runs at the same thread count, in another folder and under another
malloc setting (GLIBC_TUNABLES), so that a result that follows heap addresses
shows as a difference. A probe: it prints what it found and exits 1 on any
difference or failed run."""

import argparse
import difflib
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STAGES = {
    "cts": ("7_place.odb", "8_cts.odb"),
    "schedule": ("8_cts.odb", "8_schedule.odb"),
    "repair": ("8_schedule.odb", "9_repair.odb"),
    "grt": ("9_repair.odb", "10_grt.odb"),
    "route": ("10_grt.odb", "11_route.odb"),
    "eco": ("11_route.odb", "12_eco.odb"),
    "final": ("12_eco.odb", "final.odb"),
}
WRITE = """read_db $::env(REPEAT_DB)
write_def $::env(REPEAT_OUT).def
write_verilog $::env(REPEAT_OUT).v
"""


def wait_for(path, poll_s):
    while not path.exists():
        time.sleep(poll_s)


def stage_script(level, stage):
    own = ROOT / "flow" / level / "stages" / f"{stage}.tcl"
    return own if own.exists() else ROOT / "flow" / "lib" / f"{stage}.tcl"


def flow_sdc(level):
    for name in (f"{level}.flow.sdc", f"{level}.func.sdc"):
        if (ROOT / "constraints" / name).exists():
            return ROOT / "constraints" / name
    sys.exit(f"no flow constraints for {level}")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def export(database, out):
    environment = dict(os.environ, REPEAT_DB=str(database), REPEAT_OUT=str(out))
    script = out.with_suffix(".write.tcl")
    script.write_text(WRITE)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"could not export {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def stage_lines(log):
    return [line for line in log.read_text().splitlines() if line.startswith("stage ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=Path, help="the build's folder of the level")
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--stages", default="cts,schedule,repair,grt,route,eco,final")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--tunables", default="glibc.malloc.mmap_threshold=65536")
    parser.add_argument("--poll", type=float, default=60.0)
    arguments = parser.parse_args()

    failed = False
    for stage in arguments.stages.split(","):
        source, target = STAGES[stage]
        folder = arguments.scratch / stage
        folder.mkdir(parents=True, exist_ok=True)
        wait_for(arguments.build / source, arguments.poll)
        (folder / source).write_bytes((arguments.build / source).read_bytes())
        environment = dict(os.environ, LEVEL=arguments.level, BUILD=str(folder), THREADS=arguments.threads,
                           SDC=str(flow_sdc(arguments.level)), GLIBC_TUNABLES=arguments.tunables)
        start = time.time()
        with open(folder / f"{stage}.log", "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(stage_script(arguments.level, stage))],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        seconds = time.time() - start
        if result.returncode != 0 or not (folder / target).exists():
            print(f"{stage}: the repeat failed, see {folder / (stage + '.log')}")
            failed = True
            continue
        wait_for(arguments.build / target, arguments.poll)
        time.sleep(5)
        export(arguments.build / target, folder / "build")
        export(folder / target, folder / "repeat")
        same = {}
        for suffix in ("def", "v"):
            same[suffix] = digest(folder / f"build.{suffix}") == digest(folder / f"repeat.{suffix}")
        build_log = arguments.build / "logs" / f"{stage}.log"
        lines_build = stage_lines(build_log) if build_log.exists() else None
        lines_repeat = stage_lines(folder / f"{stage}.log")
        print(f"{stage}: repeat {seconds:.0f} s, database {'same' if digest(arguments.build / target) == digest(folder / target) else 'differs'}, "
              f"DEF {'same' if same['def'] else 'differs'}, netlist {'same' if same['v'] else 'differs'}, "
              f"report lines {'same' if lines_build == lines_repeat else 'differ' if lines_build is not None else 'not found in the build'}")
        if not all(same.values()) or lines_build != lines_repeat:
            failed = True
            if not same["def"]:
                diff = list(difflib.unified_diff((folder / "build.def").read_text().splitlines(),
                                                 (folder / "repeat.def").read_text().splitlines(), lineterm="", n=0))
                print(f"  {len([line for line in diff if line.startswith(('+', '-'))])} DEF lines differ, first:")
                for line in diff[2:12]:
                    print(f"  {line[:160]}")
            if lines_build and lines_build != lines_repeat:
                for first, second in zip(lines_build, lines_repeat):
                    if first != second:
                        print(f"  build:  {first}\n  repeat: {second}")
        sys.stdout.flush()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
