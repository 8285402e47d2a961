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
1.4 is signed off at both levels on the flow at this commit, which measures
each output of a timing view with no load as well as at 10 and 40 fF. `make
signoff SIGNOFF_ARGS=--record` gave `SIGNOFF PASS dcu_channel: 28 passed`
(run `channel-1.4`: the routed partition of `channel-1.3b` with its views
written again) and `SIGNOFF PASS dcu_top: 29 passed` (run `top-1.4`, built
again from its floorplan on those views), and every own check passes. The
sign-off command's release runs passed at both levels. The record is `runs/release_1_4.rst`.

Release 1.3 (runs `channel-1.3b` and `top-1.3b`) passed sign-off and the
release runs at both levels, with the partition's views check failing at
`exp_req`; its record is `runs/release_1_3.rst`.
Release 1.2 (commit `4ca1d6c`) signed off both levels on the RTL before the
mend: `SIGNOFF PASS dcu_channel: 28 passed` (run `channel-1.2`) and `SIGNOFF
PASS dcu_top: 29 passed` (run `top-1.2`), with the two views checks failing
on one path; its record is `runs/release_1_2.rst`. Figures below
name the run that made them; the runs are in `runs/runs.csv`, with records
beside it.

## Targets and results

Figures are from `channel-1.4` and `top-1.4`, the layout of this commit;
`channel-1.4` is the routed partition of `channel-1.3b`, whose layout
figures it keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `dcu_channel` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `channel-1.4` |
| Sign-off, `dcu_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-1.4` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels | `make -j3 signoff` at `e36d8c9` with an empty build folder: SIGNOFF PASS, partition 29 checks and top 30 (the record check among them; every figure that each run printed equals `runs/signoff.csv`'s to the digits printed), 29 of 29 own steps, no make error, 228 minutes; peak memory 20.8 GB summed over the build's processes (sampled every 2 s), largest single process 14.4 GB (the top's first ECO round), GB of 2^30 bytes | `channel-1.4d`, `top-1.4d` |
| Sustained throughput, `bench_samples_per_cycle` | at least 3.9 | 3.9073 | `channel-1.4`, `top-1.4` |
| Peak throughput, `bench_peak_samples_per_cycle` | 4.0 | 4.0000, no FIFO overflow | `channel-1.4`, `top-1.4` |
| Coverage, lines and branches | 90% | partition 99.6%, 99.2%; top 99.7%, 99.4% | `channel-1.4`, `top-1.4` |
| Mutants caught (drawn, control) | 26 of 30, 14 of 20 | partition 30, 18; top 28, 20 | `channel-1.4`, `top-1.4` |
| Setup / hold slack, every mode and corner | not negative | partition +39.2 / +6.3 ps; top +99.4 / +4.7 ps | `channel-1.4`, `top-1.4` |
| Flat timing across the levels | not negative | setup +39.2 ps func SS; hold +5.8 ps func FF, +16.0 ps shift SS, +6.9 ps shift FF | own check, `top-1.4` |
| core_clk insertion, top root to any sink | at most 595 ps | 510.5 ps SS, 313.3 ps FF; partition alone 230.1 ps SS | own check, `top-1.4`, `channel-1.4` |
| cap_clk insertion | at most 350 ps | 209.6 ps SS; partition alone 207.1 ps SS | own check, `top-1.4`, `channel-1.4` |
| Unscheduled skew, in a partition / across | 80 / 100 ps | partition 36.8 ps SS (`channel-1.4`); across 94.3 ps SS (`top-1.4`) | own check |
| Clock-path transition, every tree pin, both modes, SS and FF | at most 80 ps | partition 58.8 ps, top 58.8 ps (core_clk, SS) | own check, `channel-1.4`, `top-1.4` |
| Schedule, routed arrivals against SS and FF targets | within 15 ps, none over 150 ps | partition, every row within target, capture registers -92.8 / -89.6 ps SS against -100 (`channel-1.4`); top, all 102 rows (`top-1.4`) | own check |
| Port-register skew per capture channel | 80 ps | 7.4 ps FF | own check, `channel-1.4`, `top-1.4` |
| Timing views, never optimistic against the routed design | 0.5 ps | every item of both levels, 0 optimistic; least margin 0.0 ps (partition, hold at FF) | own check, `top-1.4` |
| Hold buffers, share of standard-cell area | under 8% / 10% | partition 6.24%, top 8.25% | own check, `channel-1.4`, `top-1.4` |
| SLVT share of cells | at most 32% | partition 3.59%, top 9.65% (4.09% of all levels) | own check, `channel-1.4`, `top-1.4` |
| Partition utilization, routed | 56% | 56.17% | `channel-1.3b` |
| Top channel widths | at most 10 um | 9.984 um | own check, `top-1.4` |
| Static drop, partition / top | 1% / 2% | 0.84% / VDD 0.84%, VSS 0.78% | `channel-1.4`, `top-1.4` |
| DRC, routing markers | none beyond a stock block's | 0 markers at both levels; drc and lvs pass | `channel-1.4`, `top-1.4` |
| Power at the workload | reported | partition 57.2 mW, top 270.0 mW | `channel-1.4`, `top-1.4` |
| Partition cells | 25,000 planned, 50,000 limit | 19,030 synthesized, 24,292 routed | `channel-1.3b` |
| Top's own logic cells (sign-off's `logic_cells`) | 11,000 estimated | 4,942 | `top-1.4` |
| Block's logic cells, all levels (sign-off's `all_levels_cells`) | 111,000 estimated | 75,890 | `top-1.4` |
| Build time to GDS, 8 threads | reported | partition 224 min of stage time (detailed routing 53, ECO 150); top 94 min from the floorplan (detailed routing 24.5, ECO 49.6); from a clean checkout, partition 109.5 min (detailed routing 29.9, ECO 66.5, its first hour beside two other ECO runs) and top 59.5 (15.4, 29.8) | `channel-1.3b`, `top-1.4`; `channel-1.4d`, `top-1.4d` |
| Sign-off with the release bars (`make release`) | SIGNOFF PASS | SIGNOFF PASS at both levels: partition 29 checks, top 30 (the commands of `make release`, one level at a time) | `channel-1.4`, `top-1.4` |
| CI (`bash .ci/run`) | about 20 minutes | 6.4 minutes, 12 passed, 0 failed (CI_JOBS=8) | clean clone of commit `dee25b6`, empty HOME |

The partition's outline is 97.632 x 97.68 um and the top's 212.976 x
426.0 um. Timing that touches the SRAMs rests on their typical-only views
and is an estimate, and so do the drop and power figures. The top's own
logic is 4,942 cells against the plan's 11,000, and the block as a whole
75,890 against 111,000 (run `top-1.4`). Every unit of the plan is in the
netlists with its planned storage; the estimate assumed simpler gates than the kit's (the
specification, section Sizes against the plan).

## Status

Release 1.4 is signed off at both levels, and every own check passes.
`make signoff` builds and signs off both levels from a clean checkout
(`channel-1.4d`, `top-1.4d`): every stage and view of the top waits for the
partition's abstract and its three timing views, and CI's order test runs
`make -n signoff` from an empty build folder to show it. No flow process
holds a design while another that it started works: the ECO stage's driver
(`flow/lib/eco_driver.py`) loads no design and runs the stage's rounds,
full routes and extractions as openroad processes one after another, none
outliving it, and a timing view's model and arcs are two processes in turn;
CI's ECO chain test shows it with a stand-in openroad. The largest single
process of the build is the top's ECO round, at 14.4 GB. Closed:
the partition's timing views, fitted down to no load (`top-1.4`); the
capture-path mend in the RTL (the
specification, section RTL freeze), its bench run `stopped`, the documents
of both faults and of the ports' timing and ordering rules, and the layout
and sign-off of both levels on the mended RTL (`channel-1.3b`, `top-1.3b`).
Closed from earlier releases: the specification and interface documents, the
Python reference model, the bench with coverage and mutants above their bars,
the FIFO pointer-code test, the constraints of both modes, the flow of both
levels from RTL to GDS with a scripted ECO stage on the routed database, the
timing views and their check, the hand-off views (`make handoff`) and CI.
The ECO stage is the flow's own and runs in every build; no ECO script or
metal patch of an earlier layout exists, so none is kept aside.

Open:

- The hand-off folders (`make handoff`) and the
  specification's hand-off tables (`make handoff-figures`) are still those
  of release 1.3 (`channel-1.3b`, `top-1.3b`).
- The ECO stage runs the detailed router over the whole die in a round that
  changed only cell flavours (23 minutes on `top-1.4`), although a flavour
  shares its pins and outline.
- The ECO stage's routing again of nets at the route stage's markers has not
  met a marker in any build.
- Mutant survivors above the bars, each with its reason (`signoff/pending`).
- `python3 tests/run_checks_tests.py`, run on `top-1.3b`'s build, gave
  three misses; it was not run on `top-1.4`'s. One is the partition's views
  on the good input, which failed as the own check did then. Two are cases whose expected results no longer hold on the current
  design: the utilization check of the flow's top floorplan passes where a
  failure is expected, and the schedule check of the trial tree with the
  write clocks scheduled fails (129.2 ps against +96 +-15 ps) where a pass
  is expected. The FF case beside it fails, as expected, but on that SS row.
  The cases have not been taken up.
- Repeatability, in release 1.2's build: every stage of both levels ran twice
  and gave the same database, except the partition's global route, whose
  database differs in 16 bytes that its DEF, netlist, guides and gcell usage do not show (not
  identified). The top's ECO and final stages were repeated with the scripts
  of `2b68354`, not with those of `4b94d03` that the release used.
- The ECO stage is slow on a routed level. Its incremental route spends most
  of its time in the first two iterations, which cover the whole die (17 and
  15 minutes on `top-1.3b`), and a marker left after the fifth iteration, or
  DRT-1231, makes it route every signal net again. Both levels of release 1.3
  met that. On `channel-1.3b` the incremental route stopped on DRT-1231 at
  `u_fifo.entry_data[1162]$_DFF_P_/D`, a pin that the round had not touched,
  and on `top-1.3b` it ended with one marker. The full routes that followed
  took about an hour on the partition and 28 minutes on the top. A second
  round on the partition, for one buffer, began with 390 spacing markers on
  M1 and M2 between the FIFO's gated clock nets, which carry the tree's
  non-default rule, and the supply rails, and took all five iterations to
  clear them. The partition's ECO took 150 minutes and the top's 66.
- The clock-path transition is read at SS and FF, not at TT.

`signoff` runs with `--record` wrote `runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `tests/` | model tests, FIFO pointer-code test, the order test of `make signoff`, the ECO stage's process-chain test and the own checks' tests; their inputs (broken constraints, schedules, patches and the scripts that make broken databases) in `tests/cases/` |
| `constraints/` | SDC of both levels for the func and shift modes (and the flow's own mode) |
| `flow/` | Tcl flow library (`flow/lib/`) and the per-level setup, floorplan, power, placement and clock files |
| `scripts/` | floorplan check, the project's own sign-off scripts (`checks/`), the generators of the documents' tables and of the clock-path transition limit (`report/`), and probes of the partition views' hold gap, of stage repeatability and of a command's peak memory (`probes/`) |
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
| `make ci` | the test command: bench, coverage, mutants, model and FIFO tests, the order of `make signoff`'s commands, the ECO stage's chain of processes, the partition through global placement with its checks, early sign-off of both levels and the floorplan check |
| `make place LEVEL=dcu_channel` | synthesis to detailed placement of one level (`LEVEL=dcu_top` for the top) |
| `make backend LEVEL=dcu_channel` | one level from synthesis through the tree, schedule, repair, routing and fill to GDS and its hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts (`-j6` lets the top build while the partition is signed off and runs the own scripts side by side; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff LEVEL=...` | the hand-off views of a level in `build/handoff/LEVEL` (see `doc/integration.rst`) |
| `make routed-image LEVEL=...` | the routed picture in `runs/` |
| `python3 tests/run_checks_tests.py` | each own check on a good and a broken input |
| `python3 tests/make_order/test_make_order.py` | `make -n signoff` from an empty build folder, in five prerequisite orders: each command of the top comes after the partition's abstract and its three timing views (`--root` tests another tree) |
| `python3 tests/eco_chain/test_eco_chain.py` | no flow script starts a design tool with `exec`, and the ECO stage's make recipe, run with a stand-in `openroad`, starts its processes one at a time from a driver that holds no design, leaves none alive when the driver is killed, and writes `12_eco.odb` only when every process has passed (`--root` tests another tree) |

`build/` holds every result and is not committed; `make` rebuilds it from
the committed files, and a stage is redone only when the content of its
inputs changes.
