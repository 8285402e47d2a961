"""Order of make signoff's commands, from an empty build folder.

A level's stages and views read the views of the blocks it holds, so make
must write each of those views before the first command that reads it. The
test runs 'make -n signoff' in a copy of the project whose build folder is
empty, in make's own prerequisite order, in the reverse order and in three
shuffled ones (make --shuffle), and fails when a command of the top comes
before the partition's command that writes a view it reads, or when a
command it looks for is missing from the dry run.

    python3 tests/make_order/test_make_order.py [--root TREE]

--root names the project tree to test (default: this one); only its files
are read.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SHUFFLES = ["none", "reverse", "1", "2", "3"]

# the command that writes each partition view, as make -n prints it; a timing
# view is written by its second process, which folds the arcs in
PARTITION_VIEWS = {
    "dcu_channel.lef": r"LEVEL=dcu_channel .*VIEW=lef CORNER= ",
    "dcu_channel.ss.lib": r"LEVEL=dcu_channel .*VIEW=arcs CORNER=ss ",
    "dcu_channel.tt.lib": r"LEVEL=dcu_channel .*VIEW=arcs CORNER=tt ",
    "dcu_channel.ff.lib": r"LEVEL=dcu_channel .*VIEW=arcs CORNER=ff ",
}

# every openroad command of the top, its stages and its views, and the ECO
# stage's driver, which runs openroad processes one after another
TOP_COMMAND = re.compile(r"LEVEL=dcu_top .*(?:openroad .*-exit|eco_driver\.py) (\S+)")


def dry_run(tree, shuffle):
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for entry in tree.iterdir():
            if entry.name not in ("build", ".git"):
                (work / entry.name).symlink_to(entry)
        (work / "build").mkdir()
        result = subprocess.run(
            ["make", "-n", f"--shuffle={shuffle}", "signoff"],
            cwd=work, capture_output=True, text=True, timeout=300,
            env={**os.environ, "MAKEFLAGS": ""})
    # the dry run's own summary fails, since no step leaves a result; a make
    # that prints no commands fails the check below
    return result.stdout.splitlines(), result.stderr


def first_line(lines, pattern):
    for number, line in enumerate(lines):
        if re.search(pattern, line):
            return number
    return None


def check(lines):
    """The faults in one dry run, as text."""
    faults = []
    written = {}
    for view, pattern in PARTITION_VIEWS.items():
        written[view] = first_line(lines, pattern)
        if written[view] is None:
            faults.append(f"no command writes {view}")
    top = [(number, match.group(1), line) for number, line in enumerate(lines)
           if (match := TOP_COMMAND.search(line))]
    if not any(script.endswith("schedule.tcl") for _, script, _ in top):
        faults.append("no schedule stage of the top")
    for number, script, line in top:
        what = script + (f" {view.group(1)}" if (view := re.search(r"VIEW=(\w+ CORNER=\w*)", line)) else "")
        for view, line_written in written.items():
            if line_written is not None and line_written > number:
                faults.append(f"top {what} (line {number + 1}) runs before {view} is written "
                              f"(line {line_written + 1})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    args = parser.parse_args()
    failed = 0
    for shuffle in SHUFFLES:
        lines, errors = dry_run(args.root.resolve(), shuffle)
        faults = check(lines)
        top_commands = sum(1 for line in lines if TOP_COMMAND.search(line))
        if faults:
            failed += 1
            print(f"FAIL shuffle={shuffle}: {len(faults)} faults in {len(lines)} lines")
            for fault in faults[:5]:
                print(f"  {fault}")
            if not lines:
                print(errors[-2000:])
        else:
            print(f"pass shuffle={shuffle}: {top_commands} commands of the top, each after "
                  f"the partition's {len(PARTITION_VIEWS)} views")
    print(f"{len(SHUFFLES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
