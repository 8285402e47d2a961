import argparse

import common

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def check(results, arguments):
    design = common.Design(arguments)
    if design.estimate:
        results.note("a trial run: levels without SPEF are timed with estimated or no wires")
    for mode, corner in RUNS:
        sdc = common.existing(common.ROOT / "constraints" / f"{design.top}.{mode}.sdc", "constraints")
        output = design.session("flat_timing.tcl", corner, sdc=sdc, log=common.SCRATCH / design.name / f"flat_timing-{mode}-{corner}.log")
        lines = [line.split("\t") for line in output.splitlines() if line.startswith("FLAT\t")]
        if sorted(line[1] for line in lines) != ["hold", "setup"]:
            raise common.CannotRun(f"the {mode} run at {corner} reported no setup and hold slack")
        for _, kind, slack, endpoint in lines:
            results.note(f"{kind} in {mode} at {corner}: worst endpoint {endpoint}")
            results.item(f"{kind}/{mode}/{corner}", float(slack) >= 0, common.ps(float(slack)), ">=0ps")


if __name__ == "__main__":
    parser = common.design_arguments(argparse.ArgumentParser(
        description="setup and hold across the hierarchy, from each level's netlist and SPEF"))
    common.run("flat_timing", check, parser.parse_args())
