"""Runs the ECO stage's processes one after another.

    python3 flow/lib/eco_driver.py flow/lib/eco.tcl

The driver loads no design. It starts one openroad process at a time and
waits for it to end before it starts the next, so no process holds a design
while another works on one. The first process is the ECO script with
ECO_STEP=start. A process that writes $BUILD/12_eco.next replaces the rest of
the queue with its lines, each naming a script, then LOG=file for the
process's output if it has one, then the process's environment as
NAME=value. When the queue is empty, the last process has written
$BUILD/12_eco.odb.part, and the driver renames it to $BUILD/12_eco.odb, the
stage's output, so that the output appears only once every process has ended
well.

Each process is bound to the driver: the kernel kills it when the driver
ends (PR_SET_PDEATHSIG), so none outlives the process that make waits for.
A process that fails, a missing or unreadable queue line, a missing output or
a signal ends the driver with a non-zero status and no output.

The environment names OPENROAD for the command to run (default openroad), so
that a test can put a stand-in there.
"""
import ctypes
import os
import re
import signal
import subprocess
import sys
import time

PR_SET_PDEATHSIG = 1
LINE = re.compile(r"^\S+( [A-Z_][A-Z0-9_]*=\S*)*$")


def fail(message):
    print(f"eco driver: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def parse_queue(path):
    steps = []
    with open(path) as file:
        for number, line in enumerate(file.read().splitlines(), 1):
            if not LINE.match(line):
                fail(f"{path}:{number}: not a queue line: {line!r}")
            words = line.split(" ")
            steps.append((words[0], [tuple(word.split("=", 1)) for word in words[1:]]))
    return steps


def bind_to_parent(parent):
    libc = ctypes.CDLL(None, use_errno=True)

    def bind():
        if libc.prctl(PR_SET_PDEATHSIG, signal.SIGKILL, 0, 0, 0) != 0:
            os._exit(126)
        # the driver may have ended before the binding took hold
        if os.getppid() != parent:
            os._exit(126)

    return bind


def run(command, environment, log, bind):
    output = open(log, "w") if log else None
    try:
        child = subprocess.Popen(command, env=environment, stdout=output or sys.stdout,
                                 stderr=subprocess.STDOUT if output else sys.stderr, preexec_fn=bind)
    finally:
        if output:
            output.close()
    _, status, usage = os.wait4(child.pid, 0)
    child.returncode = os.waitstatus_to_exitcode(status)
    return child.returncode, usage.ru_maxrss


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_driver.py ECO_SCRIPT")
    eco_script = sys.argv[1]
    build = os.environ.get("BUILD")
    if not build or not os.path.isdir(build):
        fail(f"BUILD names no folder: {build!r}")
    openroad = os.environ.get("OPENROAD", "openroad")
    queue_file = os.path.join(build, "12_eco.next")
    part = os.path.join(build, "12_eco.odb.part")
    output = os.path.join(build, "12_eco.odb")
    for path in (queue_file, part, output):
        if os.path.exists(path):
            os.remove(path)

    # a signal to the driver ends it, and with it, by the binding, its process
    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, lambda received, frame: fail(f"ended by signal {received}"))

    bind = bind_to_parent(os.getpid())
    queue = [(eco_script, [("ECO_STEP", "start")])]
    count = 0
    while queue:
        script, assignments = queue.pop(0)
        environment = dict(os.environ)
        log = None
        for name, value in assignments:
            if name == "LOG":
                log = value
            else:
                environment[name] = value
        count += 1
        label = " ".join([os.path.basename(script)] + [f"{name}={value}" for name, value in assignments
                                                       if name.startswith("ECO_")])
        print(f"eco driver: process {count}: {label}", flush=True)
        start = time.monotonic()
        status, peak_kb = run([openroad, "-no_init", "-no_splash", "-exit", script], environment, log, bind)
        print(f"eco driver: process {count} ended with status {status} after {time.monotonic() - start:.0f} s, "
              f"peak {peak_kb / 1048576:.1f} GB resident", flush=True)
        if status != 0:
            if log:
                with open(log) as file:
                    sys.stdout.write("".join(file.readlines()[-20:]))
            fail(f"process {count} ({label}) failed with status {status}")
        if os.path.exists(queue_file):
            queue = parse_queue(queue_file)
            os.remove(queue_file)
    if not os.path.exists(part):
        fail(f"the last process wrote no {part}")
    os.replace(part, output)
    # an unchanged database is a copy of the routed one; make reads its date
    os.utime(output)
    print(f"eco driver: {count} processes, one at a time; {output} written", flush=True)


if __name__ == "__main__":
    main()
