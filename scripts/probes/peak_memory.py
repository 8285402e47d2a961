"""Peak memory of a command and every process it starts.

    python3 scripts/probes/peak_memory.py --out FILE -- COMMAND...

Runs the command and, every two seconds until it ends, sums the resident
memory (VmRSS) of the command's process and all its descendants, and notes
the largest single process and how many openroad processes are alive. FILE
gets one line a sample (seconds, summed GB, largest process's GB and
command, openroad processes); the last lines printed give the peak of the sum
and of the largest single process, and the most openroad processes alive at
once. Memory between samples is not seen, so a peak shorter than two seconds
can be missed. The command's exit status is passed on.
"""
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

PERIOD_S = 2.0


def table():
    """pid: (ppid, rss_kb, command) of every process readable now."""
    found = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            stat = (entry / "stat").read_text()
            status = (entry / "status").read_text()
            command = (entry / "cmdline").read_bytes().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        ppid = int(stat.rsplit(")", 1)[1].split()[1])
        rss = 0
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss = int(line.split()[1])
        found[int(entry.name)] = (ppid, rss, command)
    return found


def tree(processes, root):
    members = {root}
    grown = True
    while grown:
        grown = False
        for pid, (ppid, _, _) in processes.items():
            if ppid in members and pid not in members:
                members.add(pid)
                grown = True
    return [pid for pid in members if pid in processes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    start = time.monotonic()
    child = subprocess.Popen(command)
    peak_sum = (0, 0.0)
    peak_one = (0, 0.0, "")
    most_openroad = (0, 0.0)
    with open(args.out, "w") as out:
        while child.poll() is None:
            processes = table()
            members = tree(processes, child.pid)
            total = sum(processes[pid][1] for pid in members)
            largest = max(members, key=lambda pid: processes[pid][1], default=None)
            # openroad runs as openroad.bin under its wrapper script
            openroad = sum(1 for pid in members if os.path.basename(processes[pid][2].split(" ", 1)[0]).startswith("openroad"))
            now = time.monotonic() - start
            one = processes[largest][1] if largest else 0
            name = processes[largest][2][:120] if largest else ""
            out.write(f"{now:.0f}\t{total / 1048576:.2f}\t{one / 1048576:.2f}\t{openroad}\t{name}\n")
            out.flush()
            if total > peak_sum[0]:
                peak_sum = (total, now)
            if one > peak_one[0]:
                peak_one = (one, now, name)
            if openroad > most_openroad[0]:
                most_openroad = (openroad, now)
            time.sleep(PERIOD_S)
    print(f"peak memory: {peak_sum[0] / 1048576:.1f} GB summed over the command's processes at {peak_sum[1]:.0f} s; "
          f"largest single process {peak_one[0] / 1048576:.1f} GB at {peak_one[1]:.0f} s ({peak_one[2]}); "
          f"at most {most_openroad[0]} openroad processes alive at once; {time.monotonic() - start:.0f} s in all")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
