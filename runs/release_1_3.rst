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
second build: top, ECO again from           ``efd9850`` ``make LEVEL=dcu_top
``11_route``, final, GDS and views                      build/dcu_top/final.gds``, then ``make -j4
                                                        LEVEL=dcu_top views``
second build: sign-off of both levels and   ``385e634`` ``make -j2 signoff SIGNOFF_ARGS=--record``
own checks
second build: release runs                  ``385e634`` the commands of ``make release``, one
                                                        level at a time at ``-j 6``, the
                                                        partition's beside the top's sign-off
second build: own timing checks again       ``5ae0b4f`` the own steps that use the timing session
                                                        (insertion, skew, schedule, port skew,
                                                        clock-path transition, flat timing,
                                                        views), ``make -j2 -k`` with the
                                                        sign-off runs left as they were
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

Top on the second partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from synthesis on the views of ``channel-1.3b`` (run
``top-1.3b``). Its first ECO stopped with the end of a session while it was
routing every signal net, and the stage ran again from ``11_route``. The
times below are those of the complete runs.

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis                  14 s      5,328 cells
floorplan to placement     10 min    power grid 4 min, global placement 5.5 min;
                                     ``7_place``: 18,073 cells, WNS +78.4 ps
clock tree to repair       3 min     the tree stage upsized two BUFx8 branch
                                     buffers (70.3 and 71.8 ps estimated);
                                     repair: 18,373 cells, setup +22.3 ps SS,
                                     hold +0.3 ps FF
global route               5 min     19,381 cells, no overflow, setup
                                     +18.4 ps SS, hold +19.6 ps FF
detailed route             34 min    0 violations
ECO                        66 min    round 1: 142 cells to slower flavours for
                                     hold, the store clocks set, 5 cells added
                                     and 2 removed, 11 nets routed again; the
                                     incremental route took 33 min and ended
                                     its fifth iteration with one marker, and
                                     the full route of every signal net that
                                     followed ended with 0; setup +31.1 ps SS,
                                     hold +4.3 ps FF; round 2 changed nothing
final and GDS              6.6 min   19,384 cells
views                      6 min     the Liberty views 5 min a corner, side by
                                     side
=========================  ========  ============================================

The stage times add up to 126 minutes to GDS.

``make -j2 signoff SIGNOFF_ARGS=--record`` ran the partition's steps again,
in the project this time, and then the top's:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1764 s
   PASS  routing      6 of 6 items passed, 2582 s
   PASS  drc          3 of 3 items passed, 2987 s
           note: 269857 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal those of its run above, and its lock check
passes. The top's setup slack is +91.3 ps (func SS, at ``scan_out[1]``) and
its hold slack +4.3 ps (func FF). Power is 270.0 mW, and the static drop is
0.84% on VDD and 0.78% on VSS. Coverage is 99.7% of lines and 99.4% of
branches, with mutants 28 of 30 and 20 of 20. The top has 4,942 logic cells
of its own and 75,890 at all levels.

The release runs, the commands of ``make release`` run one level at a time:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the hand-off folder of each level from this
build (GDS, abstract, netlist, SPEF and Liberty views of SS, TT and FF, and
the constraints of both modes), with its checksums.

The top's own checks:

==========================  ==================================================
Check                       Result
==========================  ==================================================
utilization                 channels 9.984 um at most (10 um)
hold buffers                7.57% (under 10%)
SLVT                        9.16% of the top's cells, 4.04% of all levels
insertion                   core_clk 500.8 ps SS, 304.8 ps FF; cap_clk
                            209.8 ps SS
skew, SS                    core_clk 87.3 ps across, 36.9 ps in a partition
schedule                    all 102 rows
port skew                   7.4 ps FF
clock-path transition       67.6 ps (core_clk, SS), both modes, SS and FF
flat timing                 setup +39.2 ps func SS; hold +5.8 ps func FF,
                            +14.1 ps shift SS, +6.9 ps shift FF
scan shift                  every chain of both levels
scan swap, grid joins,      pass
xprop, floorplan
views, top                  every item, 0 optimistic
views, partition            fails: 4 of 1,000 pins optimistic for hold at
                            FF, ``exp_req`` of every copy (worst 2.4 ps at
                            ``u_channel0``); setup and SS hold pass
==========================  ==================================================

The tree stage's upsizing mended the clock-path transition: ``top-1.3``'s
82.8 ps branch is gone, and the slowest clock pin of the top is
``clkbuf_leaf_46_core_clk/A``.

Flat timing first failed in that make run: hold in func at FF read
-13.8 ps at ``u_sequencer.trigger_sample`` and below zero at 66 endpoints,
all behind the host upload and sequencer inputs. The own timing session read
the constraints before the SPEF, and the constraints' port budgets pick the
register nearest the mean clock arrival as they are read, so the pick was
made on arrivals without wires. It fell on ``dropped$_SDFF_PN0_``, whose
routed arrival at FF is 215.0 ps against a routed mean of 283.2 ps. The
sign-off command reads the SPEF first, and its top run counts from
``u_upload.head_data[31]$_DFFE_PP_`` (hold +8.2 ps at
``u_sequencer.trigger_sample``). The session now reads the SPEF ahead of the
constraints and again after them, and flat timing passes. The flat_timing
cases of ``tests/run_checks_tests.py`` still give their expected results on
it, the trial partition failing hold at -68.7 ps.

The views check leaves the reconvergence credit out of the pin slack on both
sides since ``385e634``: a pin's slack through a view had taken 28 ps more
credit than any of its paths earns (``u_channel2/rdo_data[50]`` at SS on
``top-1.3``: 399.9 ps on the path through the view, 416.0 ps flat, and
427.6 ps as the pin's slack through the view), which made two setup items
fail there. Its one miss on ``top-1.3b`` is the partition's ``exp_req`` at FF,
4 of 1,000 pins, with 95.4 ps of hold slack at the load of ``u_channel0``'s
output through the view against 93.0 ps flat. The view fits each output's
arcs at 10 and 40 fF and continues the line below 10 fF, while that output
sees about 1.4 fF at the top (``top-1.3``), so its early edge reads slower
through the view. As a trial outside the flow, the partition's SS and FF
views were written again from ``channel-1.3b``'s final database with a third
point at 0 fF, one corner a session, and with each measured load added to
the load index of the tables, so that a parent reads the measured value at
each (with the point at 0 fF alone, the top's SS view missed its own 10 fF
measurement by up to 0.25 ps). The views check was run with them against
``top-1.3b``'s flat results:

.. code-block:: text

   before  CHECK views/dcu_channel/func/FF/hold FAIL 4/1000_optimistic_worst_2.4ps view-flat<=0.5ps
   after   CHECK views/dcu_channel/func/FF/hold PASS 0/1000_optimistic_worst_-0.3ps view-flat<=0.5ps

Every other item still passed, and the top's views written the same way
passed every item. The flow writes its views at 10 and 40 fF still: a view of
the partition that changes makes every stage of the top run again, and that
build was not run.

======================================  ================  ================
Figure                                  top-1.3           top-1.3b
======================================  ================  ================
partition run                           channel-1.3       channel-1.3b
sign-off                                OPEN, 28 passed   PASS, 29 passed
setup, worst of every mode (ps)         +79.9             +91.3
hold, FF (ps)                           +4.2              +4.3
clock-path transition (ps)              82.8              67.6
unscheduled skew across, SS (ps)        67.7              87.3
hold buffers                            6.77%             7.57%
power at the workload (mW)              269.8             270.0
detailed routing (min)                  30                34
ECO (min)                               52                66
======================================  ================  ================

The partition's flow through placement, the early sign-off of both levels and
CI ran on this flow: ``bash .ci/run`` in a clean clone of the branch commit
with an empty HOME and ``CI_JOBS=4``, beside two flow runs: 10 passed, 0
failed, 519 s.

Not run or not checked
----------------------

- ``python3 tests/run_checks_tests.py`` ran on ``top-1.3b``'s build in three
  parts: every case but those of schedule and views with ``--refresh``, the
  flat_timing cases again once the own session read the SPEF first, and the
  schedule and views cases. It gave three misses: the partition's views on
  the good input (they fail, as the own check does), the utilization check
  of the flow's top floorplan (passes where a failure is expected) and the
  schedule check of the trial tree with the write clocks scheduled (fails,
  129.2 ps against +96 +-15 ps, where a pass is expected; the FF case beside
  it fails as expected, but on that SS row).
- The top's own checks that do not use the timing session (utilization, hold
  buffers, SLVT, scan shift, scan swap, grid joins, xprop, floorplan) ran
  once, in the make run at ``385e634``.
- The ECO's rerouting of nets at the route stage's markers: neither level's
  route ended with a marker, so it found no net.
- A top built on partition views fitted down to no load.
