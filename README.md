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
1.3 is not signed off. Its partition is laid out again on the mended RTL (run
`channel-1.3`): the sign-off command passes 27 checks and fails rtl, which is
listed in `signoff/pending` as a fault of the command (the check fails on the
netlist after the scan swap and passes on the same netlist before it); with
that row the command gives `SIGNOFF OPEN dcu_channel: 28 passed; open: rtl`.
Every own check of the partition passes. The top is laid out on that
partition's views (run `top-1.3`): the command gives `SIGNOFF OPEN dcu_top:
28 passed; open: levels`, open only because the partition's run is, and the
own checks fail on the clock-path transition (82.8 ps against 80 ps at one
branch of the top's tree) and the timing views (see Open). The record is
`runs/release_1_3.rst`.

The flow at this commit differs from the one that built `channel-1.3` and
`top-1.3` in two points. Synthesis keeps a flop for every register, so that
no register is merged into an equal one or loses its name, and the top's
clock tree gives its strongest buffer to a tree buffer whose edge placement
estimates within 15 ps of the clock-path limit. Both levels are being built
again on it (run `channel-1.3b`). On that partition's scan-swapped netlist the
rtl check passes, 6 of 6; the build had not reached sign-off when this was
written.

Release 1.2 (commit `4ca1d6c`) signed off both levels on the RTL before the
mend: `SIGNOFF PASS dcu_channel: 28 passed` (run `channel-1.2`) and `SIGNOFF
PASS dcu_top: 29 passed` (run `top-1.2`), with the two views checks failing
on one path (see Open); its record is `runs/release_1_2.rst`. Figures below
name the run that made them; the runs are in `runs/runs.csv`, with records
beside it.

## Targets and results

Partition figures are from `channel-1.3`, and top and flat figures from
`top-1.3`, both on the mended RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `dcu_channel` | SIGNOFF PASS | not met: SIGNOFF FAIL, 27 checks passed, rtl failed; with rtl listed as a fault of the command (see Open), SIGNOFF OPEN, 28 passed | `channel-1.3` |
| Sign-off, `dcu_top` | SIGNOFF PASS | not met: SIGNOFF OPEN, 28 checks passed, levels open (the partition's run is open) | `top-1.3` |
| Sustained throughput, `bench_samples_per_cycle` | at least 3.9 | 3.9073 | `channel-1.3` |
| Peak throughput, `bench_peak_samples_per_cycle` | 4.0 | 4.0000, no FIFO overflow | `channel-1.3` |
| Coverage, lines and branches | 90% | partition 99.6%, 99.2%; top 99.7%, 99.4% | `channel-1.3`, `top-1.3` |
| Mutants caught (drawn, control) | 26 of 30, 14 of 20 | partition 30, 18; top 28, 20 | `channel-1.3`, `top-1.3` |
| Setup / hold slack, every mode and corner | not negative | partition +65.2 / +6.1 ps; top +79.9 / +4.2 ps | `channel-1.3`, `top-1.3` |
| Flat timing across the levels | not negative | setup +65.2 ps func SS; hold +2.6 ps func FF, +12.8 ps shift SS, +5.6 ps shift FF | own check, `top-1.3` |
| core_clk insertion, top root to any sink | at most 595 ps | 500.1 ps SS, 308.2 ps FF; partition alone 223.5 ps SS | own check, `top-1.3`, `channel-1.3` |
| cap_clk insertion | at most 350 ps | 213.8 ps SS; partition alone 211.2 ps SS | own check, `top-1.3`, `channel-1.3` |
| Unscheduled skew, in a partition / across | 80 / 100 ps | partition 31.5 ps SS (`channel-1.3`); across 67.7 ps SS (`top-1.3`) | own check |
| Clock-path transition, every tree pin, both modes, SS and FF | at most 80 ps | partition 58.8 ps (`channel-1.3`); not met at the top: 82.8 ps (SS, four core_clk pins, the worst `clkbuf_leaf_18_core_clk/A`, `top-1.3`) | own check |
| Schedule, routed arrivals against SS and FF targets | within 15 ps, none over 150 ps | partition, every row within target, capture registers -93.3 to -88.2 ps SS against -100 (`channel-1.3`); top, every row (`top-1.3`) | own check |
| Port-register skew per capture channel | 80 ps | 9.7 ps FF | own check, `channel-1.3` |
| Timing views, never optimistic against the routed design | 0.5 ps | not met: partition 5 of 1,000 pins optimistic for hold (worst `u_channel0/exp_req`, 3.8 ps FF), 2 of 1,012 for setup (`rdo_data[50]`, 11.6 ps SS); top 1 of 184 minimum clock-to-output arcs (1.0 ps SS, 0.6 ps FF) | own check, `top-1.3` |
| Hold buffers, share of standard-cell area | under 8% / 10% | partition 6.24%, top 6.77% | own check, `channel-1.3`, `top-1.3` |
| SLVT share of cells | at most 32% | partition 4.17%, top 9.90% | own check, `channel-1.3`, `top-1.3` |
| Partition utilization, routed | 56% | 56.00% | `channel-1.3` |
| Top channel widths | at most 10 um | 9.984 um | own check, `top-1.3` |
| Static drop, partition / top | 1% / 2% | 0.84% / VDD 0.84%, VSS 0.78% | `channel-1.3`, `top-1.3` |
| DRC, routing markers | none beyond a stock block's | 0 markers at both levels; drc and lvs pass | `channel-1.3`, `top-1.3` |
| Power at the workload | reported | partition 57.2 mW, top 269.8 mW | `channel-1.3`, `top-1.3` |
| Partition cells | 25,000 planned, 50,000 limit | 18,910 synthesized, 24,117 routed | `channel-1.3` |
| Top's own logic cells (sign-off's `logic_cells`) | 11,000 estimated | 4,906 | `top-1.3` |
| Block's logic cells, all levels (sign-off's `all_levels_cells`) | 111,000 estimated | 75,494 | `top-1.3` |
| Build time to GDS, 8 threads | reported | partition about 120 min of stage time (detailed routing 91); top 103 min (detailed routing 30, ECO 52) | `channel-1.3`, `top-1.3` |
| Sign-off with the release bars (`make release`) | SIGNOFF PASS | not run on the mended RTL | |
| CI (`bash .ci/run`) | about 20 minutes | 9.1 minutes, 10 passed, 0 failed | clean clone of commit `ee02b7c`, empty HOME |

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
partition's layout on the mended RTL with every own check passing, and the
top's layout on it. Closed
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
  estimated it). The tree stage now upsizes such a buffer; on `top-1.3`'s
  placement the worst clock-path edge then reads 62.3 ps estimated. No top
  has been routed with it yet.
- `make release` on either level, since neither sign-off run passes.
- The sign-off command's rtl check fails on the partition's netlist after the
  scan swap (198 registers and 192 macro inputs not proved or differing, all
  behind registers that synthesis merged or kept unnamed) and passes on the
  same netlist before the swap, while equiv proves the final netlist equal to
  the synthesized one. Both items are listed in `signoff/pending` as faults of
  the command. `scripts/checks/scan_swap.py` (a `make signoff` step) stands in:
  it shows that the swap changes nothing but the flops' masters. Synthesis
  now keeps every flop, and rtl passes after the swap on the new build's
  netlist (`4_scan` of `channel-1.3b`); the rows stay until a whole run on
  that build passes (`runs/release_1_3.rst`).
- The ECO stage's routing again of nets at the route stage's markers has not
  met a marker in any build.
- Mutant survivors above the bars, each with its reason (`signoff/pending`).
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
