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

![dcu_top routed](runs/dcu_top_routed_small.png)

Release 1.1 (commit `24c36a5`) is the last signed-off release. One build
from an empty `build`, signed off by `make signoff`, gave SIGNOFF PASS for
`dcu_channel` (run `channel-1.0`) and for `dcu_top` (run `top-1.1`), 25 of
25 sign-off and own-check steps passed (`runs/release_1_1.rst`), and
`signoff run --release` gave `SIGNOFF PASS dcu_channel: 29 passed` and
`SIGNOFF PASS dcu_top: 30 passed`.

The commits since prepare release 1.2 (`runs/release_1_2.rst`): timing views
that carry the levels' derates and state the slews they hold for, checked
against the routed design by a new own check; an 80 ps clock-path transition
limit on every clock, which the top's tree is built to meet; and a clock
stage whose order no longer follows heap addresses. Their build from an empty
folder at commit `b7c1c0a` had not finished when this was written, so the
flow on `main` is not yet signed off. Figures below are release 1.1's and
name the run that made them; the runs are in `runs/runs.csv`, with records
beside it.

## Targets and results

`channel-1.0` and `top-1.1` are one build in a clone whose `build` started
empty, signed off by `make signoff -j6 SIGNOFF_ARGS=--record` at commit
`bff6f44`. The partition's stages and the top's up to the clock stages ran
for release 1.0 with the same inputs; the top ran again from its repair stage
at `bff6f44` (`runs/release_1_1.rst` gives each stage's commit).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `dcu_channel` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `channel-1.0` |
| Sign-off, `dcu_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `top-1.1` |
| Sustained throughput, `bench_samples_per_cycle` | at least 3.9 | 3.9073 | both runs |
| Peak throughput, `bench_peak_samples_per_cycle` | 4.0 | 4.0000, no FIFO overflow | both runs |
| Coverage, lines and branches | 90% | partition 99.6%, 99.1%; top 99.7%, 99.4% | both runs |
| Mutants caught (drawn, control) | 26 of 30, 14 of 20 | partition 30, 18; top 28, 20 | both runs |
| Setup / hold slack, every mode and corner | not negative | partition +13.4 / +6.7 ps; top +77.3 / +5.1 ps (register paths +142.3 ps setup) | both runs |
| Flat timing across the levels | not negative | setup +13.4 ps func SS; hold +5.1 ps func FF, +5.1 ps shift FF | own check, `top-1.1` |
| core_clk insertion, top root to any sink | at most 595 ps | 444.0 ps SS, 275.9 ps FF | own check, `top-1.1` |
| cap_clk insertion | at most 350 ps | 205.5 ps SS | own check, `top-1.1` |
| Unscheduled skew, in a partition / across | 80 / 100 ps | 50.4 / 79.9 ps SS | own check, `top-1.1` |
| Schedule, routed arrivals against SS and FF targets | within 15 ps, none over 150 ps | every row of both levels, in every partition copy, within target; store row -95.7 ps SS, -61.3 ps FF against -100, -55 | own check, both runs |
| Port-register skew per capture channel | 80 ps | 8.3 ps | own check, both runs |
| Hold buffers, share of standard-cell area | under 8% / 10% | partition 6.33%, top 8.33% | own check, both runs |
| SLVT share of cells | at most 32% | partition 3.93%, top 7.89%, with partitions 4.25% | own check, both runs |
| Partition utilization, routed | 56% | 55.69% | `channel-1.0` |
| Top channel widths | at most 10 um | 9.98 um | own check, `top-1.1` |
| Static drop, partition / top | 1% / 2% | VDD 0.84%, VSS 0.71% / VDD 0.84%, VSS 0.78% | both runs |
| DRC, routing markers | none beyond a stock block's | 0 markers at both levels; drc and lvs pass | both runs |
| Power at the workload | reported | partition 57.2 mW, top 269.6 mW | both runs |
| Partition cells | 25,000 planned, 50,000 limit | 18,858 synthesized, 24,076 routed | `channel-1.0` |
| Top's own logic cells (sign-off's `logic_cells`) | 11,000 estimated | 4,878 | `top-1.1` |
| Block's logic cells, all levels (sign-off's `all_levels_cells`) | 111,000 estimated | 75,258 | `top-1.1` |
| Build time, empty build to GDS, 8 threads | reported | partition 120 min (detailed routing 95), top 86 min in `top-1.0` (detailed routing 30, ECO 29); `top-1.1` from repair 93 min (ECO 49, two rounds) | both runs |
| Sign-off with the release bars (`--release`) | SIGNOFF PASS | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | commit `24c36a5` |
| CI (`bash .ci/run`) | about 20 minutes | 8.8 minutes, 10 passed, 0 failed | clean clone of commit `24c36a5`, empty HOME |

The partition's outline is 97.632 x 97.68 um and the top's 212.976 x
426.0 um. Timing that touches the SRAMs rests on their typical-only views
and is an estimate, and so do the drop and power figures.

## Status

Signed off, as release 1.1: both levels. Closed besides: the specification
and interface documents, the Python reference model, the RTL of both levels
(frozen, with one change since for a failing test: see the specification,
section RTL freeze), the bench with coverage and mutants above their bars,
the FIFO pointer-code test, the constraints of both modes, the flow of both
levels from RTL to GDS with a scripted ECO stage on the routed database, the
hand-off views (`make handoff`) and CI.

Open:

- Mutant survivors above the bars, each with its reason (`signoff/pending`).
- Release 1.2: its build at `b7c1c0a` had reached the partition's ECO stage,
  which was slow to route one hold buffer; no verdict yet.
- The partition's new views are optimistic at a few pins of release 1.1's
  routed design (hold by up to 3.9 ps at `rdo_data` outputs whose top load
  exceeds the fitted 10 fF, setup by up to 15.1 ps at pins whose top slew
  exceeds the views' limits); the top's views pass. See the integration
  notes, section Timing views.
- The routed clock slew of the new trees, and the repeat of the partition's
  ECO and final stages and of the top's stages, are not yet measured. The
  partition's stages from the clock tree to detailed routing repeat exactly.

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
| `scripts/` | floorplan check, the project's own sign-off scripts (`checks/`), the generators of the documents' tables and of the clock-path transition limit (`report/`), and probes of the partition views' hold gap and of stage repeatability (`probes/`) |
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
