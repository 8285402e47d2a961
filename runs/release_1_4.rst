Release 1.4 run
===============

Release 1.4 changes how a level's timing views are written: every output is
measured with no load as well as at 10 and 40 fF, and the measured loads join
each table's load index (the integration notes, section Timing views). The
partition's layout is that of ``channel-1.3b``, unchanged; its views were
written again from its final database (run ``channel-1.4``), and the top was
built again on them from its floorplan (run ``top-1.4``), since the partition's
slow view is an input of every top stage. The RTL is that of release 1.3.

make decides by content, so each stage is listed under the commit whose files
it ran on. The build folder was a copy of ``channel-1.3b``'s and
``top-1.3b``'s, whose stamps make compared; synthesis of both levels and every
partition stage found their inputs unchanged.

==========================================  ==========  ===========================================
Step                                        Commit      What ran
==========================================  ==========  ===========================================
partition views                             ``e37e559`` ``make -j4 LEVEL=dcu_channel views``: the
                                                        abstract, netlist and SPEF came out equal
                                                        to ``channel-1.3b``'s, the Liberty views
                                                        changed
top, floorplan to GDS and views             ``e37e559`` ``make LEVEL=dcu_top build/dcu_top/final.gds``,
                                                        then ``make -j4 LEVEL=dcu_top views``
sign-off of both levels and own checks      ``e37e559`` ``make -j2 signoff SIGNOFF_ARGS=--record``
release runs                                ``e37e559`` the commands of ``make release``, one
                                                        level at a time at ``-j 6``, the
                                                        partition's beside the top's sign-off
==========================================  ==========  ===========================================

A first ``make -j2 signoff`` from a second checkout outside the project was
stopped ten minutes into the top's run, since its lock check had nothing to
compare there (the partition's run said 27 passed, lock not applicable); the
runs below were made inside the project.

Top
---

=========================  ========  ============================================
Stage                      Time      Report
=========================  ========  ============================================
floorplan to placement     7.4 min   ``7_place``: 18,069 cells, WNS +74.2 ps
clock tree to repair       2.2 min   repair: 18,487 cells, setup +31.7 ps SS,
                                     hold 0.0 ps FF
global route               3.6 min   19,483 cells, no overflow, setup +18.6 ps
                                     SS, hold +20.0 ps FF
detailed route             24.5 min  0 violations
ECO                        49.6 min  round 1: 192 cells to slower flavours for
                                     hold, 5 cells added and 2 removed, 12 nets
                                     routed again, 0 markers (24 min); round 2:
                                     8 flavour changes, no net routed again, but
                                     the detailed route ran over the whole die
                                     all the same (23 min); setup +19.5 ps SS,
                                     hold +4.7 ps FF
final and GDS              7.0 min   19,486 cells
views                      6 min     the Liberty views side by side
=========================  ========  ============================================

The stage times add up to 94 minutes from the floorplan to GDS.

Sign-off:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1825 s
   PASS  routing      6 of 6 items passed, 2836 s
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal those of ``channel-1.3b`` (setup +39.2 ps SS,
hold +6.3 ps FF, 57.2 mW). The top's setup slack is +99.4 ps (func SS,
``host_dn_ready`` to ``u_download.skid_data[28]``) and its hold slack +4.7 ps
(FF, ``scan_in[3]`` to ``u_channel1/scan_in[2]``). Power is 270.0 mW and the
static drop 0.84% on VDD and 0.78% on VSS.

The release runs:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, all 29 steps of ``make signoff``, passed:

==========================  ==================================================
Check                       Result
==========================  ==================================================
utilization                 channels 9.5 um at most (10 um)
hold buffers                8.25% (under 10%)
SLVT                        9.65% of the top's cells, 4.09% of all levels
insertion                   core_clk 510.5 ps SS, 313.3 ps FF; cap_clk
                            209.6 ps SS
skew, SS                    core_clk 94.3 ps across, 36.9 ps in a partition
schedule                    all 102 rows
port skew                   7.4 ps FF
clock-path transition       58.8 ps (core_clk, SS), both modes, SS and FF
flat timing                 setup +39.2 ps func SS; hold +5.8 ps func FF,
                            +16.0 ps func SS, +6.9 ps shift FF
views, partition            every item, 0 optimistic; hold at FF worst 0.0 ps
                            pessimistic, 6.5 ps median
views, top                  every item, 0 optimistic
==========================  ==================================================

The partition's view is no longer optimistic at ``exp_req``: the item that
failed on ``top-1.3b`` now reads

.. code-block:: text

   CHECK views/dcu_channel/func/FF/hold PASS 0/1000_optimistic_worst_-0.0ps view-flat<=0.5ps

======================================  ================  ================
Figure                                  top-1.3b          top-1.4
======================================  ================  ================
partition views                         10 and 40 fF      0, 10 and 40 fF
sign-off                                PASS, 29 passed   PASS, 29 passed
setup, worst of every mode (ps)         +91.3             +99.4
hold, FF (ps)                           +4.3              +4.7
partition views check                   4 pins fail       pass
clock-path transition (ps)              67.6              58.8
unscheduled skew across, SS (ps)        87.3              94.3
hold buffers                            7.57%             8.25%
power at the workload (mW)              270.0             270.0
detailed routing (min)                  34                24.5
ECO (min)                               66                49.6
======================================  ================  ================

Build from a clean checkout
---------------------------

``make -j3 signoff``, in a clean clone of ``b30ad4d`` with an empty build
folder, on a machine with 15 cores and nothing else running but one CI run of
4 minutes, built both levels from synthesis to GDS and their views, then
signed them off and ran the own checks. It ended with exit status 0 after
181 minutes:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   29 passed, 0 failed

Each run's record check passed, 17 of 17 items, and every figure that each
run printed equals that of ``runs/signoff.csv`` to the digits printed: setup
+39.2 ps and hold +6.3 ps in the partition, +99.4 ps and +4.7 ps at the top,
57.2 and 270.0 mW. Each
stage report that the records of ``channel-1.3b`` (the release 1.3 record)
and ``top-1.4`` (above) give, from placement (20,730 and 18,069 cells) through
repair, global route and each ECO round to the final database (24,292 and
19,486 cells), equals this build's; the partition's first ECO round again
ended its incremental route on DRT-1231 and routed every signal net again. The own checks' figures equal those
above (flat timing setup +39.2 ps func SS, hold +5.8 ps func FF; partition
views 0 of 1,000 optimistic at FF hold; clock-path transition 58.8 ps). The
partition's views were written before the top's floorplan began.

=========================  ===========  ===========
Stage time                 dcu_channel  dcu_top
=========================  ===========  ===========
floorplan to GDS           92.5 min     46.5 min
detailed route             25.1 min     12.0 min
ECO                        57.3 min     22.6 min
views, side by side        3.0 min      4.0 min
sign-off run               8.6 min      21.5 min
=========================  ===========  ===========

The stage times are under half those of ``channel-1.3b`` and ``top-1.4``,
which were built on an earlier machine, ``channel-1.3b`` beside the top's ECO
and sign-off of ``top-1.3``. ``make release`` was not run on this build.

ECO stage one process at a time
-------------------------------

A clean ``make -j3 signoff`` of ``f0cf1f0``, on a machine with 8 cores and
23 GB of memory, no swap and nothing else running, ran out of memory in the
top's ECO stage. The process of round 1, still holding its routed design
(12.9 GB resident), had started round 2 as a second openroad process with
Tcl ``exec`` and waited for it; the kernel killed the waiting process when
round 2 had reached 11.5 GB, make failed the stage (``12 passed, 17
failed``), and round 2 ran on without its parent and wrote ``12_eco.odb``
eleven minutes after make had ended. The ECO stage now runs under
``flow/lib/eco_driver.py``, which loads no design and starts one openroad
process at a time (the start step, each extraction, each round and each full
route), binds each to itself so that none outlives it, and alone renames the
last round's database to ``12_eco.odb`` once every process has passed. A
timing view's two processes (the model, then its measured arcs) run one
after the other in the view's recipe. The CI step ``ci-eco-chain`` fails on
``f0cf1f0``.

Run ``top-eco-driver`` and ``channel-eco-driver`` ran the ECO stage of
``e36d8c9`` alone on copies of the build folders of ``top-1.4c`` and
``channel-1.4c``, side by side. Each ``12_eco.odb`` is byte for byte equal
to the one it replaces. In ``top-1.4c`` the stage's report read setup
+19.5 ps at SS in the process that had routed the round; the database reads
+36.2 ps, as its final stage read it then, and the stage now reports that
figure, since the round after it, or the stage's last process, times the
database as loaded.

``make -j3 signoff`` in a clean clone of ``e36d8c9`` with an empty build
folder, on a machine with 15 cores and 47 GB, under
``scripts/probes/peak_memory.py``, built both levels to GDS and their views,
signed them off and ran the own checks, with no make error:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   29 passed, 0 failed
   peak memory: 20.8 GB summed over the command's processes at 12111 s; largest single
   process 14.4 GB at 10204 s (/usr/local/bin/openroad.bin -no_init -no_splash -exit
   flow/lib/eco.tcl); at most 0 openroad processes alive at once; 13681 s in all

The probe's count of openroad processes read none, since it matched the
wrapper's name and openroad runs as ``openroad.bin``; the count was mended
after this run began and has not been read on a build. Its memory figures are
sums of resident memory (GB of 2^30 bytes) sampled every two seconds. The
largest single process was the top's first ECO round (14.4 GB, also by
``/usr/bin/time``); while it ran, the build's processes summed 14.4 GB. The
sum peaked at 20.8 GB while the top's sign-off run (11.7 GB) ran beside its
own checks.

=========================  ===========  ===========
Stage time                 dcu_channel  dcu_top
=========================  ===========  ===========
floorplan to GDS           109.5 min    59.5 min
detailed route             29.9 min     15.4 min
ECO                        66.5 min     29.8 min
=========================  ===========  ===========

The partition's first hour ran beside the two ECO runs above. The ECO's
processes, from the driver's log (seconds, peak resident GB):

- ``channel-1.4d``: start 1, 0.2; extraction 9, 0.2; round 1 900, 11.7
  (the incremental route ended on DRT-1231); full route 1812, 9.8;
  extraction 6, 0.2; round 2 1220, 10.8; extraction 9, 0.2; last round 34,
  1.1.
- ``top-1.4d``: start 0, 0.1; extraction 3, 0.2; round 1 893, 14.4;
  extraction 5, 0.2; round 2 859, 14.4; extraction 4, 0.2; last round 24,
  0.8.

Each level's final database, DEF and netlist, the partition's abstract and
every timing view that the build wrote (the partition's three, the top's SS
and FF) are byte for byte equal to those of ``channel-1.4c`` and
``top-1.4c``; the GDS and SPEF files differ only in their dates. Every
stage's metrics and corner files are equal but those of the top's ECO
(above).
The own checks passed, 29 of 29. ``make release`` was not run on this build.

Not run or not checked
----------------------

- ``make handoff`` and ``make handoff-figures`` were not run on this build:
  the hand-off folders and the specification's hand-off tables are those of
  release 1.3 (runs ``channel-1.3b`` and ``top-1.3b``).
- ``python3 tests/run_checks_tests.py`` was not run on this build.
- The ECO's second round changed only cell flavours, whose pins and outlines
  equal those they replace, and still ran the detailed router over the whole
  die; the round took 23 minutes on ``top-1.4`` and 14 on ``top-1.4d``.
