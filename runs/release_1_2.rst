Release 1.2 run
===============

Release 1.2 changes how the timing views are written, limits the slew of
every clock tree, removes the causes found of builds that did not repeat, and
mends hold in the ECO stage without routing where it can. Its build ran in a
clone whose ``build`` was empty, at 8 threads, with ``make signoff -j6``.

It started at 00:46 at commit ``f083c46``. The clone was brought forward to
later commits as faults were found, each time before the stages that read
the changed files began, and make decides by content, so no stage ran on
inputs other than those of the commit it is listed under:

==========================================  ==========  ===========================================
Step                                        Commit      What ran
==========================================  ==========  ===========================================
partition, synthesis to detailed routing;   ``f083c46`` every stage, from the empty folder; make at
top, synthesis                                          each later commit found them up to date
partition, ECO (first), final, views        ``9628f71`` the ECO left five nets unwired; stopped
                                                        at 03:34 with the top in its power grid
partition, ECO, final, views; top, every    ``2b68354`` ``make signoff -j6 SIGNOFF_ARGS=--record``
stage to its views; partition sign-off                  started again at 03:34; the top's sign-off
                                                        run was stopped before it began, at 05:34
top, ECO to its views; both sign-off runs   ``4b94d03`` the same command, started again at 05:34;
and own checks                                          the partition's ECO ran again with the same
                                                        database, and nothing after it changed
top, FF and TT views; top views check;      ``4ca1d6c`` by hand with the rules' own commands,
``make release`` runs                                   after ``4b94d03``'s generator stopped on
                                                        the top's FF view
==========================================  ==========  ===========================================

The sign-off command now refuses ``--record`` and ``--release`` in one run,
so the release bars ran afterwards, each level in a run of its own
(``make release`` holds the commands).

Partition
---------

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis to placement     6 min     ``7_place``: 20,515 cells, WNS +44.8 ps, the
                                     same database as release 1.0's
clock tree                 63 s      21,197 cells, WNS +36.5 ps
schedule                   8 min     21,213 cells, WNS +30.2 ps
repair                     106 s     23,116 cells, setup +30.7 ps SS, hold
                                     +2.9 ps FF
global route               13 min    24,074 cells, setup +13.3 ps SS, hold
                                     +9.6 ps FF
detailed route             119 min   0 violations
ECO                        105 s     one flop to RVT for hold (+5.9 to
                                     +14.8 ps at its endpoint), nothing
                                     routed again; setup +23.9 ps SS, hold
                                     +6.2 ps FF
final, GDS and views       7 min     the Liberty views 5 min a corner, side by
                                     side
=========================  ========  ============================================

Detailed routing took 119 minutes against 80 in the stopped build of
``b7c1c0a``, as a repeat of it and other runs shared the machine. Its
database is that build's but for the track grids: the stopped build's held
nine copies of each (256 more ``TRACKS`` lines in its DEF), and the rest of
the DEF is the same.

The partition's sign-off run: ``SIGNOFF PASS dcu_channel: 28 passed``, setup
+23.9 ps and hold +6.2 ps (worst of every mode and corner). Its own checks
passed: hold buffers 6.32%, SLVT 3.93%, utilization 55.69%, insertion
238.5 ps (core_clk, SS), skew 50.1 ps (core_clk, SS), every schedule row
within target, port skew 8.1 ps, every scan chain's length, and the clock
slew under 80 ps in both modes at SS and FF (slowest 60.1 ps, cap_clk).

ECO stage
---------

The stopped build's ECO stage added one hold buffer and then could not route
it: a detailed route of the routed partition, changed or not, ends with
about 354 metal-spacing violations on M1 and M2 that it does not mend, and
each retry of DRT-1231 in one session added as many again. A single copy of
the track grids did not change that (198 violations 30% into the first
iteration of a route of the unchanged database, as with nine copies). The
stage now works in this order:

- It first gives cells on the paths of the hold endpoints a slower threshold
  flavour, where setup keeps 5 ps above its margin. A flavour keeps the
  cell's footprint and pins, so no wire changes. In this build one flop took
  RVT, and the endpoint went from +5.9 to +14.8 ps.
- Only what is left gets hold buffers, and their nets are routed. The
  incremental route gets five iterations (the top's ended clean in four in
  release 1.1). If it ends with markers or on DRT-1231, every signal wire
  goes and a session of its own routes the block from its guides, as the
  route stage does.
- The stage fails on a net that has loads and no wire (FLW-0065).

A trial of the stage (at ``d48c791``) on the stopped build's routed partition,
with the hold target raised from 6 to 12 ps so that it had to route, gave 243
cells a slower flavour and added 29 hold buffers, and its incremental route
ended clean in five iterations (3,255, 505, 476, 2 and 0 violations). The
full route in a session of its own was therefore not needed there, and it
has not run in any build.

The first ECO of this build made the flavour change while the incremental
global route ran, and ``global_route -end_incremental`` took the wires off
the five nets of that flop. The stage had nothing to route, so it saved
them unrouted, and the sign-off run failed lvs (five open nets) and
parasitics. The swaps now come before the incremental global route. Given
that database, the new stage stops with FLW-0065 on the same five nets.

Repeatability
-------------

``scripts/probes/stage_repeat.py`` ran each partition stage a second time
from the build's own input, at 8 threads, in another folder and under
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536``:

.. code-block:: text

   cts: repeat 56 s, database same, DEF same, netlist same, report lines same
   schedule: repeat 483 s, database same, DEF same, netlist same, report lines same
   repair: repeat 114 s, database same, DEF same, netlist same, report lines same
   grt: repeat 1155 s, database differs, DEF same, netlist same, report lines same
   route: repeat 7782 s, database same, DEF same, netlist same, report lines same
   eco: repeat 104 s, database same, DEF same, netlist same, report lines same
   final: repeat 64 s, database same, DEF same, netlist same, report lines same

The global-route databases differ in 16 bytes of length from byte 13,156,209
on. Their DEF, netlist, routing guides (every net's guide boxes) and the
global router's usage and capacity in every gcell are the same, and the
detailed route that reads them repeats, so the difference lies in data that
no later stage was seen to read. It was not identified. The first run of the
probe on the ECO stage compared its report lines while the build was writing
the stage again after the restart; the repeat above ran after it.

Top
---

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
synthesis to placement     17 min    ``7_place``: 17,977 cells, WNS +65.9 ps
clock tree                 52 s      18,136 cells, WNS +11.3 ps
schedule                   96 s      18,148 cells, WNS +12.0 ps
repair                     45 s      18,271 cells, setup +29.1 ps SS, hold
                                     +0.1 ps FF
global route               8 min     19,215 cells, setup +19.0 ps SS, hold
                                     +19.6 ps FF
detailed route             36 min    0 violations
ECO                        61 min    two rounds, each routed: 31 flops to RVT
                                     for hold, 23 clock flavour steps, 7
                                     cells added and 2 taken out, 1 hold
                                     buffer, one driver upsized twice for
                                     slew; setup +33.0 ps SS, hold +4.1 ps FF
=========================  ========  ============================================

The ECO stage's rounds:

.. code-block:: text

   stage 12_eco round 1 before: setup ss +40.1, ff +148.5 ps, hold ss +3.0, ff -11.8 ps, 31 hold endpoints under 4.0 ps, 25 slew, 0 capacitance, 0 fanout
   eco: 31 cells took a slower flavour for hold
   eco clock: 23 flavour steps, 2 delay cells added or taken out
   eco: wire3645 BUFx4f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L for the slew at place3298/A
   stage 12_eco round 1: setup ss +32.3, ff +145.3 ps, hold ss +21.5, ff +4.1 ps, 0 hold endpoints under 4.0 ps, 1 slew, 0 capacitance, 0 fanout; 7 cells added, 1 resized, 52 changed flavour, 2 removed, 18 nets routed again, 0 markers, 1939 s
   eco: wire3645 BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L for the slew at place3298/A
   stage 12_eco round 2: setup ss +33.0, ff +145.9 ps, hold ss +21.4, ff +4.1 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 0 cells added, 1 resized, 0 changed flavour, 0 removed, 2 nets routed again, 0 markers, 1655 s

Each incremental route ended clean within its five iterations (round 1: 134,
18, 15 and 0 violations after its iterations; round 2: 5, 5, 5 and 0). The first upsizing, chosen on the wires as extracted before it,
came out at 263.9 ps once the net was routed again, so the second round took
the next size. The choice keeps no margin against that.

The top's first ECO of this build (before ``4b94d03``) ended with one load
over the 260 ps data slew limit of the constraints: ``place3298/A`` at
266.2 ps, at the end of a 100 um net of the ``scan_out[0]`` path driven by a
BUFx4f. ``repair_design`` buffers on estimated wires, which read that net
lighter than extracted, so it saw no violation to mend. The ECO stage now
gives such a driver the smallest stronger buffer of its flavour that meets
the limit (here BUFx6f, 246.9 ps), and the make run was started again at
``4b94d03`` at 05:34, before the top's sign-off; the partition's ECO stage
ran again with the same result, and its final database was kept.

The top's sign-off run, ``make signoff -j6 SIGNOFF_ARGS=--record`` at
``4b94d03``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ================  ================
Figure                                  top-1.1           top-1.2
======================================  ================  ================
sign-off verdict                        PASS, 29 checks   PASS, 29 checks
setup, worst of every mode (ps)         +77.3             +67.3
hold, FF (ps)                           +5.1              +4.1
static drop VDD / VSS                   0.84% / 0.78%     0.84% / 0.78%
power at the workload (mW)              269.6             269.7
hold buffers                            8.33%             7.26%
SLVT, top / with partitions             7.89% / 4.25%     7.85% / 4.25%
flat setup, func SS (ps)                +13.4             +23.9
flat hold, func FF / shift FF (ps)      +5.1 / +5.1       +6.2 / +7.4
flat hold, shift SS (ps)                not run           +21.9
store row, flat, SS / FF (ps)           -95.7 / -61.3     -108.9 / -40.0
core_clk insertion, SS (ps)             444.0             505.9
unscheduled skew across, SS (ps)        79.9              77.7
======================================  ================  ================

The partition figures against release 1.1 (``channel-1.0``): setup +23.9 ps
against +13.4 ps, hold +6.2 ps against +6.7 ps, power 57.2 mW as before,
hold buffers 6.32% against 6.33%.

The top's core_clk insertion grew 62 ps, from the repeaters that keep its
spine within the 80 ps clock-path transition. The top's hold repair no longer
allows 24 ps at the partitions' clock pins, and flat hold still passes in
both modes at SS and FF.

Release bars
------------

``signoff run --release`` at ``4ca1d6c``, each level in a folder of its own
under ``build/signoff/release``:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run started at 07:36 and had not ended when this was
written.

Timing views
------------

The views are rewritten after ``write_timing_model`` by
``flow/lib/view_arcs.tcl`` and ``flow/lib/view_arcs.py``, as the integration
notes (section Timing views) describe. Two faults were found and fixed while
this build ran, both from the partition's ``exp_req`` outputs being read 11.7 ps
optimistic at FF on release 1.1's design:

- A load set on a port after its parasitics were read made OpenROAD drop the
  port net's wire, so the outputs were measured without the partition's wire
  from the driver to the pin. The SPEF is now read again after each load.
- The tool's output tables hold the driving cell alone. Both the delay and
  the transition tables are now fitted to the measured values at 10 and
  40 fF plus the pin's own capacitance, and each output states that range as
  its ``max_capacitance``. The views check reads the top's tables at the
  load plus the pin's capacitance, as a parent does.

On release 1.1's design the new partition views left no output optimistic at
FF (``u_channel2/exp_req`` 3.1 ps pessimistic, against 11.7 ps optimistic
before); what was left were inputs whose top slew exceeded the views' 100 ps
limit, which that top had not been built to meet.

The views check on this build (``make signoff``'s step for the partition,
the same command by hand for the top, whose FF view was written after the
make run had passed it by):

=========  ======  ==========================  ===========  ==========  =========
Level      Corner  Comparison                  Compared     Pessimism,  Optimistic
                                                            median and  pins or
                                                            largest     arcs
=========  ======  ==========================  ===========  ==========  =========
partition  SS      setup, slack through pin    1,012 pins   19.9, 61.5  0
partition  SS      hold, slack through pin     1,000 pins   11.7, 86.5  1
partition  FF      setup, slack through pin    1,012 pins   13.9, 42.1  0
partition  FF      hold, slack through pin     1,000 pins   8.3, 49.4   1
top        SS      setup check                 702 arcs     34.4, 62.9  0
top        SS      hold check                  702 arcs     20.0, 49.8  0
top        SS      clock to output, min / max  184 arcs     0.0 / 21.5  2 / 0
top        FF      setup check                 702 arcs     21.9, 46.4  0
top        FF      hold check                  702 arcs     10.7, 27.2  0
top        FF      clock to output, min / max  184 arcs     0.0 / 13.6  2 / 0
=========  ======  ==========================  ===========  ==========  =========

These are ``func``; ``shift`` gave the same on fewer pins. The one miss is a
single path: the minimum clock-to-output of ``ring_out_valid`` from the copy
``u_channel3``, whose top wire runs to the top's ``ring_out_valid`` port. The
partition's view reads it 2.8 ps (SS) and 1.9 ps (FF) later than the routed
design, and the top's view, written through the partition's, 3.8 and 1.9 ps
later at that port (rise and fall). The partition's inputs, which exceeded
the 100 ps limit on release 1.1's top, are all within it here and pessimistic.

Clock-path transition
---------------------

The own clock-slew check read every pin of every clock tree, in both modes at
SS and FF, on the final layout with the sign-off extraction. Every clock of
both levels met the 80 ps limit of the constraints:

=========  =========  ==========================================  ===========
Level      Clock      Slowest pin at SS                           Slew, SS
=========  =========  ==========================================  ===========
partition  core_clk   a fail-log register's clock pin             57.8 ps
partition  cap_clk    ``u_cap_input.valid`` clock pin             60.1 ps
partition  ring_clk   a leaf buffer input                         22.6 ps
top        core_clk   ``clkbuf_leaf_47_core_clk/A``               73.9 ps
top        cap_clkN   ``u_cap_input.valid`` in each copy          60.1 ps
top        ring_clk   ``ring_clk_spine_0_1/A``                    47.1 ps
=========  =========  ==========================================  ===========

On release 1.1 the top had read 128.0 ps (core_clk) and 121.5 ps (ring_clk).

CI
--

``bash .ci/run`` passed 10 of 10 steps in 10.7 minutes on a clean clone of
``2b68354`` and in 10.1 minutes on one of ``832ca4e``, with an empty HOME,
beside the build and the release runs.

Open
----

- The views check fails on one path (``ring_out_valid`` from
  ``u_channel3``: 2.8 ps at the partition, 3.8 ps at the top's port, minimum
  clock-to-output); it is listed in ``signoff/pending``.
- The top's FF and TT views were written by hand with the view rule's command
  at ``4ca1d6c``, after ``4b94d03``'s generator stopped on the FF view. The
  partition's views and the top's SS view, written at ``4b94d03``, fold to
  the same bytes with ``4ca1d6c``'s generator from their own measurements,
  but their stamps name the older generator.
- The partition's global-route databases of the two runs differ in 16 bytes
  that nothing read from them shows. The top's ECO and final stages were
  repeated with the scripts of ``2b68354`` (same database; the round line
  differs only in its elapsed seconds, 2,025 against 2,046), not with those
  of ``4b94d03``.
- The ECO stage's full route after a failed incremental route has not run.
  Its slew repair chooses on the wires extracted before it, without margin.
- The clock-path transition is read at SS and FF, not at TT.
- ``tests/run_checks_tests.py --only views`` on this build: the cases that
  expect the views as built to pass are misses, since the check fails on the
  one path above; they stay in as they are. The views with every check 20 ps
  lower failed and a missing view stopped the check, as expected. The other
  checks' cases were not run on this build. The new stage check FLW-0065 was
  seen to fail on the first ECO's database.
- ``make signoff`` ended ``25 passed, 2 failed``: the two views checks.
