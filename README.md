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

The RTL at this commit carries the capture-path mend of release 1.3 (the
specification, section RTL freeze): a word held in the capture port
registers by a stopped capture clock is discarded outside its run, and the
capture side follows its core side's resets with core_clk stopped. Release
1.3 is not signed off. Its partition is signed off on the flow at this
commit, whose synthesis keeps a flop for every register (run
`channel-1.3b`): `SIGNOFF PASS dcu_channel: 27 passed`, every own check
passing. The top at this commit is being built on that partition and has no
sign-off yet. The top's figures below are from `top-1.3`, which was built on
the partition's first layout of release 1.3 (`channel-1.3`, from a synthesis
that merged equal registers, whose rtl check failed after the scan swap) and
gave `SIGNOFF OPEN dcu_top: 28 passed; open: levels`, open only because that
partition's run was; its own checks failed on the clock-path transition
(82.8 ps against 80 ps at one branch of the top's tree) and on the timing
views (see Open). Since then the top's tree stage gives its strongest buffer
to a tree buffer whose edge placement estimates within 15 ps of the limit.
The record is `runs/release_1_3.rst`.

Release 1.2 (commit `4ca1d6c`) signed off both levels on the RTL before the
mend: `SIGNOFF PASS dcu_channel: 28 passed` (run `channel-1.2`) and `SIGNOFF
PASS dcu_top: 29 passed` (run `top-1.2`), with the two views checks failing
on one path (see Open); its record is `runs/release_1_2.rst`. Figures below
name the run that made them; the runs are in `runs/runs.csv`, with records
beside it.

## Targets and results

Partition figures are from `channel-1.3b`, at this commit. Top and flat
figures are from `top-1.3`, on the mended RTL with the partition of
`channel-1.3` and the flow before this commit's two changes, and are to be
made again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `dcu_channel` | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the build's working folder; `signoff lock` in the project passes) | `channel-1.3b` |
| Sign-off, `dcu_top` | SIGNOFF PASS | not met: SIGNOFF OPEN, 28 checks passed, levels open (the run of `channel-1.3` was open); not run on `channel-1.3b` | `top-1.3` |
| Sustained throughput, `bench_samples_per_cycle` | at least 3.9 | 3.9073 | `channel-1.3b` |
| Peak throughput, `bench_peak_samples_per_cycle` | 4.0 | 4.0000, no FIFO overflow | `channel-1.3b` |
| Coverage, lines and branches | 90% | partition 99.6%, 99.2%; top 99.7%, 99.4% | `channel-1.3b`, `top-1.3` |
| Mutants caught (drawn, control) | 26 of 30, 14 of 20 | partition 30, 18; top 28, 20 | `channel-1.3b`, `top-1.3` |
| Setup / hold slack, every mode and corner | not negative | partition +39.2 / +6.3 ps; top +79.9 / +4.2 ps | `channel-1.3b`, `top-1.3` |
| Flat timing across the levels | not negative | setup +65.2 ps func SS; hold +2.6 ps func FF, +12.8 ps shift SS, +5.6 ps shift FF | own check, `top-1.3` |
| core_clk insertion, top root to any sink | at most 595 ps | 500.1 ps SS, 308.2 ps FF; partition alone 230.1 ps SS | own check, `top-1.3`, `channel-1.3b` |
| cap_clk insertion | at most 350 ps | 213.8 ps SS; partition alone 207.1 ps SS | own check, `top-1.3`, `channel-1.3b` |
| Unscheduled skew, in a partition / across | 80 / 100 ps | partition 36.8 ps SS (`channel-1.3b`); across 67.7 ps SS (`top-1.3`) | own check |
| Clock-path transition, every tree pin, both modes, SS and FF | at most 80 ps | partition 58.8 ps (`channel-1.3b`); not met at the top: 82.8 ps (SS, four core_clk pins, the worst `clkbuf_leaf_18_core_clk/A`, `top-1.3`) | own check |
| Schedule, routed arrivals against SS and FF targets | within 15 ps, none over 150 ps | partition, every row within target, capture registers -92.8 / -89.6 ps SS against -100 (`channel-1.3b`); top, every row (`top-1.3`) | own check |
| Port-register skew per capture channel | 80 ps | 7.4 ps FF | own check, `channel-1.3b` |
| Timing views, never optimistic against the routed design | 0.5 ps | not met: partition 5 of 1,000 pins optimistic for hold (worst `u_channel0/exp_req`, 3.8 ps FF), 2 of 1,012 for setup (`rdo_data[50]`, 11.6 ps SS); top 1 of 184 minimum clock-to-output arcs (1.0 ps SS, 0.6 ps FF) | own check, `top-1.3` |
| Hold buffers, share of standard-cell area | under 8% / 10% | partition 6.24%, top 6.77% | own check, `channel-1.3b`, `top-1.3` |
| SLVT share of cells | at most 32% | partition 3.59%, top 9.90% | own check, `channel-1.3b`, `top-1.3` |
| Partition utilization, routed | 56% | 56.17% | `channel-1.3b` |
| Top channel widths | at most 10 um | 9.984 um | own check, `top-1.3` |
| Static drop, partition / top | 1% / 2% | 0.84% / VDD 0.84%, VSS 0.78% | `channel-1.3b`, `top-1.3` |
| DRC, routing markers | none beyond a stock block's | 0 markers at both levels; drc and lvs pass | `channel-1.3b`, `top-1.3` |
| Power at the workload | reported | partition 57.2 mW, top 269.8 mW | `channel-1.3b`, `top-1.3` |
| Partition cells | 25,000 planned, 50,000 limit | 19,030 synthesized, 24,292 routed | `channel-1.3b` |
| Top's own logic cells (sign-off's `logic_cells`) | 11,000 estimated | 4,906 | `top-1.3` |
| Block's logic cells, all levels (sign-off's `all_levels_cells`) | 111,000 estimated | 75,494 | `top-1.3` |
| Build time to GDS, 8 threads | reported | partition 224 min of stage time (detailed routing 53, ECO 150); top 103 min (detailed routing 30, ECO 52) | `channel-1.3b`, `top-1.3` |
| Sign-off with the release bars (`make release`) | SIGNOFF PASS | not run on the mended RTL | |
| CI (`bash .ci/run`) | about 20 minutes | 9.8 minutes, 10 passed, 0 failed (CI_JOBS=4, beside a flow run) | clean clone of commit `ceed034`, empty HOME |

The partition's outline is 97.632 x 97.68 um and the top's 212.976 x
426.0 um. Timing that touches the SRAMs rests on their typical-only views
and is an estimate, and so do the drop and power figures. The top's own
logic is 4,906 cells against the plan's 11,000, and the block as a whole
75,494 against 111,000 (run `top-1.3`). Every unit of the plan is in the netlists with
its planned storage; the estimate assumed simpler gates than the kit's (the
specification, section Sizes against the plan).

## Status

Release 1.3 is in progress. Closed: the capture-path mend in the RTL (the
specification, section RTL freeze), its bench run `stopped`, the documents
of both faults and of the ports' timing and ordering rules, and the
partition's layout and sign-off on the mended RTL with every own check
passing (`channel-1.3b`), and a top layout on the partition's first layout
(`top-1.3`). Closed
from earlier releases: the specification and interface documents, the Python
reference model, the bench with coverage and mutants above their bars, the
FIFO pointer-code test, the constraints of both modes, the flow of both
levels from RTL to GDS with a scripted ECO stage on the routed database, the
timing views and their check, the hand-off views (`make handoff`) and CI.
The ECO stage is the flow's own and runs in every build; no ECO script or
metal patch of an earlier layout exists, so none is kept aside.

Open:

- The top's clock-path transition: a BUFx8 branch buffer of the top's
  core_clk tree feeds ten leaf buffers over 97 um, and its edge came out at
  82.8 ps at SS on `top-1.3` against the 80 ps limit (72.9 ps as placement
  estimated it). The tree stage now upsizes such a buffer; in the top's build
  on `channel-1.3b` it upsized two, and the worst edge reads 60.7 ps as
  placement estimates it. That top has not been through its ECO yet.
- The top's layout and sign-off on `channel-1.3b`, and with them the checks
  across the levels (flat timing, clock tree, views) and `make release`. That
  build was in the top's ECO stage when this was written: detailed routing
  had ended with 0 violations, and the first round's incremental route ended
  with one marker, so the stage was routing every signal net again.
- The ECO stage's routing again of nets at the route stage's markers has not
  met a marker in any build.
- Mutant survivors above the bars, each with its reason (`signoff/pending`).
- `python3 tests/run_checks_tests.py`, run on `top-1.3`'s build, gives four
  misses. Two are the views of `top-1.3`, which fail as the own check does.
  Two are cases whose expected results no longer hold on the current design:
  the utilization check of the flow's top floorplan passes where a failure
  is expected, and the schedule check of the trial tree with the write
  clocks scheduled fails (127.6 ps against +96 +-15 ps) where a pass is
  expected. The cases have not been taken up.
- Timing views, never optimistic: not met on `top-1.3`. The partition's view
  is optimistic at 5 of 1,000 pins for hold (worst `u_channel0/exp_req`,
  3.8 ps at FF) and at 2 of 1,012 for setup (`rdo_data[50]` of channels 2 and
  3, 11.6 ps at SS), and the top's at 1 of 184 minimum clock-to-output arcs
  (1.0 ps SS, 0.6 ps FF). Each is a clock-to-output arc of a partition
  output with a long top wire, which the lumped loads of the view's fit do
  not model. Flat timing, which times the routed wires of both levels,
  passes. It is listed in `signoff/pending`.
- Repeatability, in release 1.2's build: every stage of both levels ran twice
  and gave the same database, except the partition's global route, whose database differs in
  16 bytes that its DEF, netlist, guides and gcell usage do not show (not
  identified). The top's ECO and final stages were repeated with the scripts
  of `2b68354`, not with those of `4b94d03` that the release used.
- The ECO stage is slow on a routed partition. In `channel-1.3b` its
  incremental route stopped on DRT-1231 (no access point at
  `u_fifo.entry_data[1162]$_DFF_P_/D`, a pin that the round had not
  touched), and the full route that followed took about an hour and left 32
  pins over the slew limit. The second round's incremental route, for one
  buffer, began with 390 spacing markers on M1 and M2 between the FIFO's
  gated clock nets, which carry the tree's non-default rule, and the supply
  rails, and took all five of its iterations (47 minutes) to clear them. The
  stage took 150 minutes. Its slew repair picks a driver on the wires
  extracted before it, without margin, so the top took two routed rounds for
  one net.
- The clock-path transition is read at SS and FF, not at TT.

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
