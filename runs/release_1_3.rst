Release 1.3 run
===============

Release 1.3 carries the capture-path mend into the layout: a word held in the
capture port registers by a stopped capture clock is discarded outside its
run, and the capture side follows its core side's resets with core_clk
stopped (the specification, section RTL freeze). The RTL change needs both
levels laid out again. This record covers the partition, built from an empty
``build`` on this machine at 8 threads, and the top, built from synthesis on
that partition's views (run ``top-1.3``).

make decides by content, so each stage is listed under the commit whose
files it ran on. Some ran before that commit was made, on the same files.

==========================================  ==========  ===========================================
Step                                        Commit      What ran
==========================================  ==========  ===========================================
partition, synthesis to scan swap           ``e194cea`` from the empty folder
partition, global placement to detailed     ``d77c844`` ``make backend``, after the schedule
routing                                                 stage had stopped twice (FLW-0036, see
                                                        Clock schedule); detailed routing 91 min
partition, ECO, final, views, sign-off      ``db2415b`` ``make -j6 signoff SIGNOFF_ARGS=--record``,
and own checks                                          stopped once the partition's steps had
                                                        run, since its schedule check failed
partition, ECO again, final, views,         ``95cd320`` ``make -j6 signoff SIGNOFF_ARGS=--record``;
sign-off and own checks; top from                       stopped in the top's ECO stage by the end
synthesis to detailed routing                           of its session
top, ECO to views, sign-off and own         ``5788e17`` ``make LEVEL=dcu_top build/dcu_top/final.gds
checks                                                  views``, then the top's steps of ``make
                                                        signoff`` (``SIGNOFF_ARGS=--record``),
                                                        the partition's run left as it was
second build: partition, synthesis to       ``2e1687c`` ``make LEVEL=dcu_channel
views                                                   build/dcu_channel/final.gds views`` from
                                                        an empty folder, the views side by side
second build: partition sign-off and own    ``f537866`` the partition's steps of ``make signoff``
checks; top from synthesis                              (``SIGNOFF_ARGS=--record``); the top's
                                                        build was still running at the end
==========================================  ==========  ===========================================

Between ``db2415b`` and ``95cd320`` the partition's ``9_repair`` stage ran
again once, on a level settings file that was changed and changed back at
once. Its report lines equal the first run's (23,238 cells, setup +51.0 ps
SS, hold +4.4 ps FF), the repair stage repeated exactly in release 1.2's
repeat probe, and the stamps of the repair and global-route stages were set
back by hand to the inputs that built ``10_grt.odb``, so that make did not
route the partition again. The database of that repeat was not compared with
the first byte for byte.

Partition
---------

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis                  48 s      18,910 cells (17,647 logic), 52 more than
                                     release 1.2's
floorplan to placement     3 min     ``7_place``: 20,562 cells, WNS +71.5 ps
clock tree                 33 s      21,248 cells, WNS +9.1 ps
schedule                   7 min     21,268 cells, WNS -0.5 ps, every sink
                                     within 10 ps of its target
repair                     91 s      23,238 cells, setup +51.0 ps SS, hold
                                     +4.4 ps FF
global route               6 min     24,117 cells, no overflow, setup
                                     +11.5 ps SS, hold +9.2 ps FF
detailed route             91 min    0 violations at the 31st iteration
                                     (one M2 spacing marker at the capture
                                     store's east edge from the 7th to the 30th)
ECO                        3 min     one capture branch buffer and 7 flops to
                                     another flavour, nothing routed again;
                                     setup +40.2 ps SS, hold +6.1 ps FF
final, GDS and views       7 min     the Liberty views 5 min a corner, side by
                                     side
=========================  ========  ============================================

Clock schedule
~~~~~~~~~~~~~~

The schedule stage stopped twice on the new RTL. Global placement had taken
the capture valid register 37 to 57 um into the FIFO logic, and the capture
branch that serves the 65 port registers reached them 11.3 ps after their
target; global placement now puts a port register farther than 15 um from
its pin back beside it. The last BUFx2 delay buffer of a branch or macro pin
could also overshoot its target by more than the 10 ps tolerance (a
histogram write clock came out 10.4 ps late), and overshooting delay buffers
now take the SLVT flavour.

As routed, the capture branch was late again: the own schedule check read
the worst capture register at -83.3 ps at SS against -100 ps with a 15 ps
window. The ECO stage now runs ``flow/dcu_channel/eco_flavours.tcl`` ahead of
its hold swaps, which took the first delay buffer of the branch to SLVT:

.. code-block:: text

   eco clock: clock_offset_181568 BUFx2_ASAP7_75t_L to SLVT, capture registers -83.3 ps at SS before against -100 ps
   eco clock: capture registers -97.5 to -88.2 ps at SS against -100 ps
   stage 12_eco round 1: setup ss +40.2, ff +202.4 ps, hold ss +15.5, ff +6.1 ps, 0 hold endpoints under 6.0 ps, ...; 8 cells changed flavour in place, nothing routed again

A first version moved the branch with two buffers (to -94.5 ps) while the
incremental global route ran. It cost hold at the FIFO entries, added three
hold buffers and began an incremental route of the routed partition, and it
was stopped.

Sign-off
~~~~~~~~

``make -j6 signoff SIGNOFF_ARGS=--record`` at ``95cd320``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 791 s
           fail registers: 198 of 4542 registers' next states differ from the RTL: u_readout.queue[0][64], ...
           fail macros: 192 of 659 macro inputs differ from the RTL: g_lane[3].u_hist_lane.u_ram.u_macro/wdata_in[0], ...
   SIGNOFF FAIL dcu_channel (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check was then run alone, with ``--only rtl``, on the partition's
databases of each stage. It passes on ``2_floorplan`` and ``3_pdn`` (6 of 6)
and fails the same way on ``4_scan``, ``7_place``, ``9_repair``,
``11_route`` and ``final``. The scan swap replaces each DFFHQNx1 by an SDFHx1
on the same clock, data and output (``scripts/checks/scan_swap.py``: 4,538
flops swapped, no other change), the check compares with ``scan_en`` at 0,
and equiv proves the final netlist equal to the synthesized one. Every point
that rtl does not prove lies behind registers that synthesis merges (the
``clear_pending`` of lanes 1 to 3, into lane 0's) or keeps without a name
(``direct_index``, as two registers that share their next-state logic with
``queue_read``); release 1.2's netlist had the same registers and passed. A
``[[retimed]]`` entry for them changed nothing. Both items are listed in
``signoff/pending`` as tool rows. The whole run again with those rows in
place, at ``95cd320`` into a folder of its own:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 1351 s
   SIGNOFF OPEN dcu_channel (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

A trial in a scratch folder, not committed, synthesized the same RTL with the
``keep`` attribute set on every flop after Yosys's coarse stage, so that no
register is merged or loses its name (19,035 cells, 125 more). On that
netlist after the scan swap, ``signoff run --only rtl`` passed, 6 of 6. Such
a synthesis would need both levels laid out again, and it was not taken into
the flow in this release.

Every other check passed: setup +65.2 ps (func SS), hold +6.1 ps (func FF),
power 57.2 mW, static drop 0.84%, 0 route markers, mutants 30 of 30 and 18
of 20, coverage 99.6% of lines and 99.2% of branches, gatesim 24 of 24,
crossings 14 of 14 (run_mark and run_end listed as scheme other, taken on
their reasons).

The own checks on this build all passed:

==========================  ==================================================
Check                       Result
==========================  ==================================================
utilization                 56.00% (56 +-1.5%)
hold buffers                6.24% (under 8%)
SLVT                        4.17% (at most 32%)
insertion, SS               core_clk 223.5 ps, cap_clk 211.2 ps
skew, SS                    core_clk 31.5 ps, cap_clk 19.2 ps
schedule                    every row within 15 ps at SS and FF; capture
                            registers -93.3 / -88.2 ps SS, -52.7 / -47.6 ps FF
port skew                   9.7 ps FF
clock-path transition       58.8 ps (cap_clk, SS), both modes, SS and FF
scan shift                  four chains, 1388, 1388, 1687 and 75 cycles
scan swap                   4,538 flops, no other change (run by hand; the
                            make step was added after this make run began)
==========================  ==================================================

======================================  ================  ================
Figure                                  channel-1.2       channel-1.3
======================================  ================  ================
synthesized cells                       18,858            18,910
routed cells                            24,074            24,117
setup, worst of every mode (ps)         +23.9             +65.2
hold, FF (ps)                           +6.2              +6.1
power at the workload (mW)              57.2              57.2
hold buffers                            6.32%             6.24%
detailed routing (min)                  119               91
======================================  ================  ================

Top
---

The top was built from synthesis on the partition's views of ``95cd320``
(stages to detailed routing at ``95cd320``, ECO and later at ``5788e17``, with
the same files).

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis                  18 s      5,299 cells (4,910 logic)
floorplan to placement     8 min     power grid 3 min, global placement 3.5 min
clock tree to repair       2 min
global route               5 min     19,088 cells, no overflow, setup
                                     +21.2 ps SS, hold +20.0 ps FF
detailed route             30 min    0 violations
ECO                        52 min    two routed rounds: 26 cells added (24 hold
                                     buffers), 206 flavour changes, 52 nets
                                     routed again, 0 markers; setup +32.2 ps
                                     SS, hold +4.2 ps FF (flow extraction)
final and GDS              6.5 min   19,113 cells
=========================  ========  ============================================

Sign-off, the top's run of the sign-off command with ``--record``:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
           fail dcu_channel: build/signoff/channel-open/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN dcu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +79.9 ps (func SS), hold +4.2 ps (func FF),
power 269.8 mW, static drop 0.84% VDD and 0.78% VSS, 0 route markers, drc
and lvs, 4,906 logic cells of its own and 75,494 at all levels. The levels
check is open only because the partition's run is (the rtl tool rows).

The own checks of the top:

==========================  ==================================================
Check                       Result
==========================  ==================================================
utilization                 channels 9.984 um at most (10 um)
hold buffers                6.77% (under 10%)
SLVT                        9.90% of the top's cells, 4.63% of all levels
insertion, SS               core_clk 500.1 ps, cap_clk 213.8 ps
skew, SS                    core_clk 67.7 ps across, 31.5 ps in a partition
schedule                    every row
port skew                   9.7 ps FF
flat timing                 setup +65.2 ps func SS; hold +2.6 ps func FF,
                            +12.8 ps shift SS, +5.6 ps shift FF
scan shift                  every chain of both levels
scan swap, grid joins,      pass
xprop, floorplan
clock-path transition       fails: 82.8 ps at SS on four core_clk pins, the
                            worst ``clkbuf_leaf_18_core_clk/A``, against 80 ps
views, partition            fails: 5 of 1,000 pins optimistic for hold (worst
                            ``u_channel0/exp_req``, 3.8 ps FF) and 2 of
                            1,012 for setup (``rdo_data[50]`` of channels 2
                            and 3, 11.6 ps SS)
views, top                  fails: 1 of 184 minimum clock-to-output arcs
                            optimistic (1.0 ps SS, 0.6 ps FF)
==========================  ==================================================

The clock-path miss is a BUFx8 branch buffer of the top's tree,
``clkbuf_3_6_0_core_clk``, that feeds ten leaf buffers over 97 um. Placement
estimated its edge at 72.9 ps, and routing slowed it by 9.9 ps. The views
misses are clock-to-output arcs of partition outputs whose top wires are long
(``exp_req`` runs to the store, ``rdo_data`` to the readout bus).

Second build, every register kept
----------------------------------

Synthesis now sets Yosys's ``keep`` attribute on every flop after its coarse
stage, so that no register is merged into an equal one or loses its name, and
the ``[[retimed]]`` entry goes. The top's tree stage gives its root's cell to
a tree buffer whose edge placement estimates within 15 ps of the clock-path
limit. On ``top-1.3``'s placement, run by hand in a scratch folder, that took
``clkbuf_3_6_0_core_clk`` from BUFx8 to BUFx12, and the worst clock-path edge
from 72.9 to 62.3 ps estimated. Both levels are built again from an empty
folder on these files (run ``channel-1.3b``), at 8 threads beside the top's
ECO and sign-off of ``top-1.3``.

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis                  40 s      19,035 cells (17,742 logic), 125 more than
                                     ``channel-1.3``; 4,548 flops, 10 more
floorplan to placement     4 min     ``7_place``: 20,730 cells, WNS +27.2 ps
schedule                   7 min     21,426 cells, WNS -4.0 ps
repair                     98 s      23,342 cells, setup +1.4 ps SS, hold
                                     +5.6 ps FF
global route               7 min     24,290 cells, no overflow, setup
                                     +1.0 ps SS, hold +10.0 ps FF
detailed route             53 min    0 violations after four iterations
ECO, round 1               101 min   one flop to another flavour for hold; the
                                     incremental route stopped on DRT-1231, and
                                     the full route of every signal net ended
                                     with 0 markers; setup +31.0 ps SS, hold
                                     +6.1 ps FF, 32 pins over the slew limit
ECO, round 2               47 min    one buffer for the slew; the incremental
                                     route began with 390 spacing markers on M1
                                     and M2 and ended its fifth iteration with
                                     0; setup +38.7 ps SS, hold +6.3 ps FF
final, GDS and views       8 min     the views side by side
=========================  ========  ============================================

The markers of the second round lay between the FIFO's gated clock nets,
which carry the tree's non-default rule, and the supply rails. Had the fifth
iteration ended with any, the stage would have routed every signal net
again. The capture branch came out within its window without a flavour step
(-96.3 to -89.9 ps at SS against -100 ps).

``signoff run --only rtl`` on this build's ``4_scan.odb`` (the partition's
configuration with that database as ``files.odb``, outside the project):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 41 s
           note: compared only with scan_en = 0

The same check on ``channel-1.3``'s final database with signoff 1.6d still
fails as before (198 registers, 192 macro inputs).

The partition's steps of ``make signoff`` (``SIGNOFF_ARGS=--record``) on this
build, in the build's own working folder:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 521 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  crossings    14 of 14 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 954 s
   SIGNOFF PASS dcu_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

rtl proved 4,549 of 4,549 registers and 88 of 88 outputs equal to the RTL.
The lock check had nothing to compare in that folder; ``signoff lock`` in the
project gives LOCK PASS. Setup +39.2 ps (func SS), hold +6.3 ps (func FF),
power 57.2 mW, drop 0.84% VDD and 0.71% VSS, coverage 99.6% of lines and
99.2% of branches, mutants 30 of 30 and 18 of 20, gatesim 24 of 24. The rtl
rows of ``signoff/pending`` are gone.

==========================  ==================================================
Own check                   Result
==========================  ==================================================
utilization                 56.17% (56 +-1.5%)
hold buffers                6.24% (under 8%)
SLVT                        3.59% (at most 32%)
insertion, SS               core_clk 230.1 ps, cap_clk 207.1 ps
skew, SS                    core_clk 36.8 ps, cap_clk 16.0 ps
schedule                    every row within 15 ps at SS and FF; capture
                            registers -92.8 / -89.6 ps SS, -51.9 / -48.7 ps FF
port skew                   7.4 ps FF
clock-path transition       58.8 ps (core_clk, SS), both modes, SS and FF
scan shift                  four chains, 1393, 1393, 1687 and 75 cycles
scan swap                   4,548 flops, no other change
==========================  ==================================================

The top was then built from synthesis on this partition's views. Its tree
stage upsized two BUFx8 branch buffers (70.3 and 71.8 ps estimated), and the
worst clock-path edge read 60.7 ps as placement estimates it. Global route
gave setup +18.4 ps SS and hold +19.6 ps FF (19,381 cells, no overflow), and
detailed routing ended with 0 violations. The ECO's first round took 142
cells to slower flavours and set the store clocks, and its incremental route
ended with one marker, so the stage was routing every signal net again when
this record was written.

The partition's flow through placement, the early sign-off of both levels and
CI ran on this flow: ``bash .ci/run`` in a clean clone of the branch commit
with an empty HOME and ``CI_JOBS=4``, beside two flow runs: 10 passed, 0
failed, 519 s.

Not run or not checked
----------------------

- ``make release``, and the top's layout and sign-off on ``channel-1.3b``.
- The partition's views check on ``channel-1.3b``, which needs a top routed
  on it.
- ``python3 tests/run_checks_tests.py`` on ``top-1.3``'s build (with
  ``channel-1.3``) gave 4 misses: the views of both levels on the good input
  (they fail, as the own check does on ``top-1.3``), the utilization check of
  the flow's top floorplan (passes where a failure is expected) and the
  schedule check of the trial tree with the write clocks scheduled (fails,
  127.6 ps against +96 +-15 ps, where a pass is expected).
- The ECO's rerouting of nets at the route stage's markers: the route ended
  clean, so it found no net.
