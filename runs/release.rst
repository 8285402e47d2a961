Release run
===========

This is the first release run; the run of release 1.0 that followed it is
recorded in ``release_1_0.rst``.

Runs ``channel-release`` and ``top-release`` are one ``make signoff -j6
SIGNOFF_ARGS=--record`` in a clone of the repository whose ``build`` started
empty. The partition's stages through detailed routing ran first, at commit
``e2242f5`` (``make LEVEL=dcu_channel route``, 119 minutes, detailed routing
80 minutes, 0 violations), since none of their inputs changed after it. The
clone was then brought to commit ``804eebe`` and ``make signoff -j2`` started;
it was stopped after ten minutes and started again with ``-j6`` so that the
top's own checks would run side by side, and commit ``356a568``, which only
changes how the ECO stage dates an unchanged database, was taken in before
the top reached that stage. Every stage ran at 8 threads.

Partition
---------

The ECO stage found nothing to repair and kept the routed database:

.. code-block:: text

   eco: hold target 6.0 ps, setup margin 0.0 ps, at most 2 rounds on ss and ff
   stage 12_eco before: setup ss +19.9, ff +199.7 ps, hold ss +23.3, ff +6.3 ps, 0 hold endpoints under 6.0 ps, 0 slew, 0 capacitance, 0 fanout

Sign-off:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
Figure                                 channel-clean     channel-release
=====================================  ================  ================
setup, func SS (ps)                    +13.4             +19.9
hold, FF (ps)                          +6.7              +6.3
static drop VDD / VSS                  0.95% / 0.84%     0.84% / 0.71%
power at the workload (mW)             57.2              57.2
hold buffers                           2,864, 6.33%      2,864, 6.33%
cells, utilization                     24,076, 55.69%    24,076, 55.69%
=====================================  ================  ================

Every stage figure through global routing (worst slack at each corner, hold
buffers, cells, area) equals that of ``channel-clean``, and so does the
routed wire length to 0.01%, but the databases differ from the clock stage
on, and the routed partitions differ in detail: the two runs' timing views
give the same clock pin latencies to 0.2 ps. The drop is lower because the
top's grid now feeds the partition every 2.56 um per rail on M7 (see
``top_supply.rst``). Every own check of the partition passed (insertion,
skew, schedule, port skew, clock slew, scan shift, utilization, hold buffers,
SLVT, floorplan).

Top
---

The top was built from synthesis to GDS in 90 minutes (global placement
7 minutes, global routing 7, detailed routing 31, ECO stage 26). Global route
ended with setup +33.7 ps at SS and hold +19.4 ps at FF, and 1,309 hold
buffers (9.07% of standard-cell area). Detailed routing left 0 violations.
The ECO stage set the clock again on the extracted wires and needed one
round:

.. code-block:: text

   stage 12_eco before: setup ss +40.9, ff +164.1 ps, hold ss +39.6, ff +5.4 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout
   eco clock core_clk: partition pins 222.6 ps, registers 399.5 ps, target 400.9 ps
   eco clock ring_clk: partition pins 241.2 ps, registers 281.9 ps, target 299.2 ps
   eco clock: 7 delay cells added or taken out
   stage 12_eco round 1: setup ss +35.9, ff +160.7 ps, hold ss +22.5, ff +6.2 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 5 cells added, 0 resized, 3 removed, 11 nets routed again, 0 markers, 1516 s

Sign-off:

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 491 s
           fail final/test=readout: fails from seed1, seed2, seed3, ones: BENCH FAIL readout: 317 errors, first: readouts during the clear: host_up_ready low for 02c4ff5725e64524 with 1 words held behind a waiting READOUT or ARM
   FAIL  slack        42 of 43 items passed, 1107 s
           fail pending/*: nothing fails under the pending row dcu_top:slack: remove the row
   FAIL  ir           2 of 3 items passed, 1604 s
           fail pending/*: nothing fails under the pending row dcu_top:ir: remove the row
   PASS  drc          3 of 3 items passed, 2894 s
   SIGNOFF FAIL dcu_top (not signed off): 26 passed; failed: gatesim, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack and ir checks failed only on two rows of the open-items list that
the run still held and under which nothing failed; both rows are removed.
Every slack item passed (setup +117.3 ps in func at SS at
``host_dn_data[7]``, hold +6.2 ps at FF from ``scan_in[3]`` into
``u_channel1``), and the drop is 0.84% (VDD) and 0.78% (VSS) against 2%.
The gate-level failure is a mismatch of the upload stream with the
interface's command rules as the bench reads them, which the RTL bench does
not show because it drives the host inputs at the clock edge: see the open
item ``dcu_top:gatesim``.

======================================  ================  ================
Figure                                  top-clean         top-release
======================================  ================  ================
setup, func SS (ps)                     +55.2             +117.3
hold, FF (ps)                           +2.3              +6.2
static drop VDD / VSS                   2.85% / 4.91%     0.84% / 0.78%
power at the workload (mW)              269.7             269.7
hold buffers                            7.75%             9.07%
flat setup / hold (ps)                  -3.3 / +4.5       +19.9 / +2.4
store row at SS / FF (flat, ps)         check stopped     -132.4 / -78.9
core_clk insertion SS (ps)              449.8             456.3
unscheduled skew across levels (ps)     80.5              78.4
======================================  ================  ================

The make run ended ``23 passed, 2 failed``: the top's sign-off run and its
schedule check. The top's own checks that passed: utilization and channels
(widest 9.5 um), hold buffers (9.07%), SLVT (9.30%; 4.38% with the
partitions), scan shift through all seven chains (1,083 s), floorplan, xprop,
flat timing, grid joins, insertion (456.3 ps SS), skew (78.4 ps across the
levels at SS), port skew (8.3 ps) and clock slew (no clock-path limit set).

Of the own checks only the schedule check fails, on the store row. The ECO
stage had set the store pins within 4 ps of their targets from the registers'
mean, but it timed the nets that its new delay cells split without wires,
and once routed those nets put the top's registers 19 ps later at SS (418.6
against 399.5 ps), so the store pins now stand 32 ps early. A trial that
measures the clock again after the ECO's routing is described in
``top_closure.rst``; it is not in the flow.

Weaknesses seen in this run
---------------------------

- The ECO's clock step kept a move that overshot: taking one delay cell out
  of the ring_clk register branch moved it from 8.7 ps late to 17.3 ps early.
- The partition's routed database differs from that of run ``channel-clean``
  from the clock stage on, at the same thread count, while every reported
  figure agrees; the release figures name their own run.
- Hold buffers at the top rose to 9.07% (limit 10%), most of them on the
  store registers' scan inputs (see the hand-off figures in the
  specification).
