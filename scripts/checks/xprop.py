import argparse
import json
import re
import shutil

import common

BENCH = common.ROOT / "scripts" / "checks" / "dcu_xprop_tb.sv"
DONE = re.compile(r"^XPROP DONE seed (\d+) samples (\d+) unknown (\d+)$", re.M)
UNKNOWN = re.compile(r"^XPROP UNKNOWN (\S+) at (\S+) ns$", re.M)
TIMEOUT_S = 600


def sources(out, patch):
    design = json.loads(common.existing(common.ROOT / "design.json", "design file").read_text())
    rtl = common.ROOT
    if patch:
        rtl = out / "patched"
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree(common.ROOT / "rtl", rtl / "rtl")
        applied = common.tool(["patch", "-p1", "-d", rtl, "-i", common.existing(patch, "patch").resolve()], TIMEOUT_S)
        if applied.returncode != 0:
            raise common.CannotRun(f"{patch} does not apply: {applied.stdout.strip()}")
    models = sorted((common.ROOT / "sim" / "models").glob("*.v"))
    return [str(rtl / name) for name in design["files"]] + [str(path) for path in models] + [str(BENCH)]


def check(results, arguments):
    out = common.SCRATCH / ("xprop" + (f"-{arguments.patch.stem}" if arguments.patch else ""))
    out.mkdir(parents=True, exist_ok=True)
    program = out / "dcu_xprop_tb.vvp"
    built = common.tool(["iverilog", "-g2012", "-o", program, "-s", "dcu_xprop_tb"] + sources(out, arguments.patch), TIMEOUT_S)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        raise common.CannotRun(f"iverilog failed, see {out / 'build.log'}")
    for seed in arguments.seeds:
        ran = common.tool(["vvp", "-n", program, f"+seed={seed}"], TIMEOUT_S)
        log = out / f"seed{seed}.log"
        log.write_text(ran.stdout + ran.stderr)
        done = DONE.search(ran.stdout)
        if ran.returncode != 0 or not done or int(done[1]) != seed or int(done[2]) == 0:
            raise common.CannotRun(f"the run with seed {seed} did not finish, see {log}")
        for name, time in UNKNOWN.findall(ran.stdout):
            results.note(f"seed {seed}: {name} unknown at {time} ns")
        results.item(f"seed{seed}", int(done[3]) == 0, f"{done[3]}_unknown", "0_unknown")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="four-state simulation of dcu_top: no control output unknown after reset")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--patch", type=common.Path, help="a fault to apply to a copy of rtl/ first")
    common.run("xprop", check, parser.parse_args())
