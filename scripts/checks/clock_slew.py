import argparse

import common


def check(results, arguments):
    modes = common.pairs(arguments.mode, "mode") if arguments.mode else None
    design = common.Design(arguments)
    modes = modes or {mode: common.ROOT / "constraints" / f"{design.top}.{mode}.sdc" for mode in ("func", "shift")}
    for mode, sdc in modes.items():
        common.existing(sdc, "constraints")
        for corner in design.corners:
            output = design.session("clock_slew.tcl", corner, sdc=sdc, log=common.SCRATCH / design.name / f"clock_slew-{mode}-{corner}.log")
            lines = [line.split("\t") for line in output.splitlines() if line.startswith("CLOCK_SLEW\t")]
            if not lines:
                raise common.CannotRun(f"{sdc} creates no clock")
            for _, clock, limit, slew, pin, count, over in lines:
                if limit == "none":
                    results.note(f"{clock} in {mode} at {corner}: {count} pins, no set_max_transition -clock_path, slowest {pin}")
                    results.item(f"{mode}/{corner}/{clock}", False, common.ps(float(slew)), "no-limit")
                    continue
                results.note(f"{clock} in {mode} at {corner}: {count} pins, {over} over the limit, slowest {pin}")
                results.item(f"{mode}/{corner}/{clock}", float(slew) <= float(limit), common.ps(float(slew)), f"<={float(limit):g}ps")


if __name__ == "__main__":
    parser = common.design_arguments(argparse.ArgumentParser(
        description="slew at every pin of the clock trees against the constraints' set_max_transition -clock_path"))
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=SDC",
                        help="a mode and its constraints (default func and shift from constraints/)")
    common.run("clock_slew", check, parser.parse_args())
