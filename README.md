# Brescian-DCU

Brescian-DCU is the quad-channel capture and waveform-compare block of a
tester's pattern ASIC. Each of its four channel partitions takes 64-bit
capture words from a converter under test on a forwarded clock, crosses them
into the 1.125 GHz core clock, compares every sample against an expected code
and its tolerance band, counts and logs failures, and builds a four-lane
code-density histogram. The top holds the expected-code store, the run
sequencer, the host upload and download streams and the head of the register
ring. It is built in the ASAP7 kit in two levels: the hardened partition
`dcu_channel`, placed four times, and the top `dcu_top`.

![dcu_channel routed](runs/dcu_channel_routed.png)

The partition `dcu_channel` is signed off (SIGNOFF PASS). The top `dcu_top`
is routed to GDS and not signed off: in the release run its gate-level
simulation of the final netlist fails one bench run, on a mismatch of the
upload stream with the interface's command rules (see Status). Figures below
name the run that made them; the runs are in `runs/runs.csv`, with records
beside it.

## Targets and results

`channel-release` and `top-release` are one `make signoff -j6` in a clone
whose `build` started empty (see `runs/release.rst` for the commits it
spans).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `dcu_channel` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `channel-release` |
| Sign-off, `dcu_top` | SIGNOFF PASS | SIGNOFF FAIL: gatesim; slack and ir failed only on stale open-item rows; 26 passed | `top-release` |
| Sustained throughput, `bench_samples_per_cycle` | at least 3.9 | 3.9073 | both release runs |
| Peak throughput, `bench_peak_samples_per_cycle` | 4.0 | 4.0000, no FIFO overflow | both release runs |
| Coverage, lines and branches | 90% | partition 99.6%, 99.1%; top 99.7%, 99.4% | both release runs |
| Mutants caught (drawn, control) | 26 of 30, 14 of 20 | partition 30, 18; top 28, 20 | both release runs |
| Setup / hold slack, every mode and corner | not negative | partition +19.9 / +6.3 ps; top +117.3 / +6.2 ps | `channel-release`, `top-release` |
| Flat timing across the levels | not negative | setup +19.9 ps func SS; hold +2.4 ps func FF, +6.9 ps shift FF | own check, `top-release` |
| core_clk insertion, top root to any sink | at most 595 ps | 456.3 ps SS, 285.5 ps FF | own check, `top-release` |
| cap_clk insertion | at most 350 ps | 205.5 ps SS | own check, `top-release` |
| Unscheduled skew, in a partition / across | 80 / 100 ps | 51.6 / 78.4 ps SS | own check, `top-release` |
| Schedule, routed arrivals against SS and FF targets | within 15 ps, none over 150 ps | partition rows in every copy within 8 ps; store row -132.4 ps SS, -78.9 ps FF against -100, -55 | own check, `top-release` |
| Port-register skew per capture channel | 80 ps | 8.3 ps | own check, both runs |
| Hold buffers, share of standard-cell area | under 8% / 10% | partition 6.33%, top 9.07% | own check, both runs |
| SLVT share of cells | at most 32% | partition 3.93%, top 9.30%, with partitions 4.38% | own check, both runs |
| Partition utilization, routed | 56% | 55.69% | `channel-release` |
| Top channel widths | at most 10 um | 9.5 um | own check, `top-release` |
| Static drop, partition / top | 1% / 2% | VDD 0.84%, VSS 0.71% / VDD 0.84%, VSS 0.78% | `channel-release`, `top-release` |
| DRC, routing markers | none beyond a stock block's | 0 markers at both levels; drc and lvs pass | both release runs |
| Power at the workload | reported | partition 57.2 mW, top 269.7 mW | both release runs |
| Partition cells | 25,000 planned, 50,000 limit | 18,858 synthesized, 24,076 routed | `channel-release` |
| CI (`bash .ci/run`) | about 20 minutes | 6.6 minutes, 10 passed, 0 failed | clean clone of commit `00f119a`, empty HOME |

The partition's outline is 97.632 x 97.68 um and the top's 212.976 x
426.0 um. Timing that touches the SRAMs rests on their typical-only views
and is an estimate, and so do the drop and power figures.

## Status

Closed: the specification and interface documents, the Python reference
model, the RTL of both levels, frozen at commit `ad73175` (specification,
section RTL freeze), the bench with coverage and mutants above their bars,
the FIFO pointer-code test, the constraints of both modes, the flow of both
levels from RTL to GDS with an ECO stage on the routed database, the hand-off
views (`make handoff`), the partition's sign-off, the static drop of both
levels, flat timing, and CI.

Open (each in `signoff/pending`):

- The top's gate-level simulation of its final netlist fails the stage
  'readouts during the clear' of test=readout. The upload RTL drops
  `host_up_ready` as soon as a READOUT waits and takes a second command only
  in the next cycle, while the interface says that up to two are accepted.
  The RTL bench passes only because it drives the host inputs at the clock
  edge; with them 0.1 ns after the edge the RTL fails the same way. Settling
  it takes an RTL change (which the freeze allows for a failing test) or a
  narrower interface rule.
- The store row of the skew schedule lands 32 ps early at SS and 24 ps at
  FF in the release run: the ECO stage set the clock on the extracted wires
  but not again after its own routing. A trial that does put the store pins
  within 4 ps of their targets after one routed round, but its second routing
  round in the same session crashed the router, so it is not in the flow.
- Mutant survivors above the bars, each with its reason.

`signoff` runs with `--record` wrote `runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `tests/` | model tests, FIFO pointer-code test and the own checks' tests; their inputs (broken constraints, schedules, patches and the scripts that make broken databases) in `tests/cases/` |
| `constraints/` | SDC of both levels for the func and shift modes (and the flow's own mode) |
| `flow/` | Tcl flow library (`flow/lib/`) and the per-level setup, floorplan, power, placement and clock files |
| `scripts/` | floorplan check and the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of the machine image it was built on: the
`signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make,
with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Only `signoff`
decides sign-off: only SIGNOFF PASS is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, model and FIFO tests, the partition through global placement with its checks, early sign-off of both levels and the floorplan check |
| `make place LEVEL=dcu_channel` | synthesis to detailed placement of one level (`LEVEL=dcu_top` for the top) |
| `make backend LEVEL=dcu_channel` | one level from synthesis through the tree, schedule, repair, routing and fill to GDS and its hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts (`-j6` lets the top build while the partition is signed off and runs the own scripts side by side; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff LEVEL=...` | the hand-off views of a level in `build/handoff/LEVEL` (see `doc/integration.rst`) |
| `make routed-image LEVEL=...` | the routed picture in `runs/` |
| `python3 tests/run_checks_tests.py` | each own check on a good and a broken input |

`build/` holds every result and is not committed; `make` rebuilds it from
the committed files, and a stage is redone only when the content of its
inputs changes.
