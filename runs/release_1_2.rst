Release 1.2 run
===============

Release 1.2 changes how the timing views are written, limits the slew of
every clock tree, removes the causes found of builds that did not repeat, and
mends hold in the ECO stage without routing where it can. Its build ran in a
clone whose ``build`` was empty, at 8 threads, with ``make signoff -j6``.

It started at 00:46 at commit ``f083c46``. While the partition was routed,
three commits changed the ECO stage, the view generator, the own checks and
the Makefile, and the clone was brought to each before the stage that reads
them began. The first ECO stage (at ``9628f71``) left five nets without
wires, which the partition's sign-off run found, so that run and the top were
stopped at 03:34, the fault was fixed (``2b68354``), and ``make signoff -j6
SIGNOFF_ARGS=--record`` was started again in the same folder at
``2b68354``. Make found every stage up to detailed routing up to date, since
no input of theirs had changed in content since ``f083c46``, and ran the
partition's ECO and later stages and every stage of the top. The sign-off
command now refuses ``--record`` and ``--release`` in one run, so the
release bars ran afterwards in runs of their own (``make release``).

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
