Release 1.0 run
===============

Release 1.0 carries the upload mend of commit ``f37255f`` into the top's
layout. The upload had lowered ``host_up_ready`` as soon as a READOUT or ARM
waited at its head, and took one more word only if it came in the next
cycle, while the interface holds up to two such commands (interface, section
Upload stream). The gate-level simulation of the routed top in the first
release run failed ``test=readout`` on it (Release run, section Top), which
the RTL bench had not shown, since it drove the host inputs at the clock
edge. The bench now drives every synchronous input 0.1 ns after its edge, and
a bench stage that presents a READOUT eight cycles behind a waiting one fails
the old RTL (at 7423.4 ns with the default seed). The upload sits in the top,
so the partition's build below did not need the mend.

Runs ``channel-1.0`` and ``top-1.0`` are one build in a clone of the
repository whose ``build`` started empty, at 8 threads a stage. The stages
ran at three commits, and none of them changed a stage's inputs between the
commit at which it ran and ``1a7bb16``, at which the sign-off ran:

==========================================  ==========  ===========================================
Step                                        Commit      What the later commits changed
==========================================  ==========  ===========================================
partition, synthesis to hand-off views      ``7fd216d`` the ECO stage's script, so the partition's
(``make LEVEL=dcu_channel backend``)                    ECO stage ran again at ``8f62927`` (no
                                                        repair, database kept as routed)
top, synthesis to detailed routing          ``8f62927`` nothing that these stages read
top, ECO stage to GDS                       ``da9b28b`` nothing that these stages read
sign-off, ``make signoff -j6                ``1a7bb16`` only the open-items list
SIGNOFF_ARGS=--record``
==========================================  ==========  ===========================================

A first ``make signoff`` at ``da9b28b`` was stopped ten minutes into the
top's sign-off run: gatesim had passed every item (22 of 22, both netlists,
every test and start) and failed the check only on the open-item row
``dcu_top:gatesim``, which the commit ``1a7bb16`` removed. The partition's
sign-off run of that first attempt had passed, as it did again.

Partition
---------

The partition took 120 minutes from synthesis to GDS, 95 of them in detailed
routing, which ended with 0 violations. Global routing ended with setup
+13.3 ps at SS and hold +9.6 ps at FF. The ECO stage found nothing to repair
and kept the routed database:

.. code-block:: text

   stage 12_eco round 1 before: setup ss +13.4, ff +200.9 ps, hold ss +24.6, ff +6.7 ps, 0 hold endpoints under 6.0 ps, 0 slew, 0 capacitance, 0 fanout

Sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
Figure                                 channel-release   channel-1.0
=====================================  ================  ================
setup, func SS (ps)                    +19.9             +13.4
hold, FF (ps)                          +6.3              +6.7
static drop VDD / VSS                  0.84% / 0.71%     0.84% / 0.71%
power at the workload (mW)             57.2              57.2
hold buffers                           2,864, 6.33%      2,864, 6.33%
cells, utilization                     24,076, 55.69%    24,076, 55.69%
mutants caught (drawn, control)        30, 18            30, 18
=====================================  ================  ================

The worst setup path is the fail log's index register into the readout
queue (``log_index[0]`` to ``u_readout.queue[3][13]``), and the worst hold a
scan hop between two FIFO entries at FF. Setup is 6.5 ps below that of
``channel-release``, whose stages had the same inputs and thread count: as
between the earlier builds, the databases differ from the clock stage on, so
the partition's flow does not repeat exactly there, and each figure names its
run. Every own check of the partition passed (insertion
239.1 ps core_clk and 202.8 ps cap_clk at SS, skew 50.4 ps core_clk at SS,
schedule, port skew 8.3 ps, clock slew with no limit set, scan shift on all
four chains, utilization, hold buffers, SLVT 3.93%, floorplan).


Top
---

The top took 86 minutes from synthesis to GDS (global placement 3 minutes,
global routing 7, detailed routing 30, ECO stage 29, final 8). Global routing
ended with setup +12.1 ps at SS and hold +19.9 ps at FF, with 1,117 hold
buffers (7.98%). Detailed routing left 0 violations. The ECO stage set the
clock on the extracted wires with two flavour steps and no added cell, and
repaired four slew misses and one hold endpoint in one round:

.. code-block:: text

   stage 12_eco round 1 before: setup ss +8.1, ff +132.2 ps, hold ss +16.1, ff +3.1 ps, 1 hold endpoints under 4.0 ps, 4 slew, 0 capacitance, 0 fanout
   eco clock core_clk: partition pins 215.5 ps, registers 393.2 ps, target 392.9 ps, after flavour steps
   eco clock ring_clk: partition pins 272.3 ps, registers 326.4 ps, target 330.2 ps, after flavour steps
   eco clock u_exp_store.u_ram3.u_macro/clk: 286.2 / 169.4 ps at SS / FF against 293.2 / 171.3 ps
   eco clock: 2 flavour steps, 0 delay cells added or taken out
   stage 12_eco round 1: setup ss +50.4, ff +163.6 ps, hold ss +14.9, ff +4.4 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 12 cells added, 0 resized, 2 changed flavour, 0 removed, 24 nets routed again, 0 markers, 1678 s

Sign-off:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ================  ================
Figure                                  top-release       top-1.0
======================================  ================  ================
sign-off verdict                        FAIL (gatesim)    PASS, 29 checks
setup, func SS, registers (ps)          +117.3            +128.4
setup, outputs (ps)                     not recorded      +90.9
hold, FF (ps)                           +6.2              +2.4
static drop VDD / VSS                   0.84% / 0.78%     0.84% / 0.78%
power at the workload (mW)              269.7             269.6
hold buffers                            9.07%             8.06%
SLVT, top / with partitions             9.30% / 4.38%     7.68% / 4.23%
flat setup / hold, func (ps)            +19.9 / +2.4      +13.4 / -4.8
store row, flat, SS / FF (ps)           -132.4 / -78.9    -106.9 / -61.4
======================================  ================  ================

The worst hold at sign-off is +2.4 ps at FF from the input ``host_up_data[37]``
to ``u_upload.head_data[37]``, a path from an input port, which the ECO stage
does not repair. Setup is worst at the output ``scan_out[0]`` (+90.9 ps); the
worst register path is ``host_up_valid`` into ``u_upload.skid_data[30]``
(+128.4 ps).

Own checks
----------

The make run ended ``24 passed, 1 failed``, the failure being the top's flat
timing check. Every own check of the partition passed. At the top,
utilization and channels (widest 9.98 um, between two store macros), hold
buffers (8.06%), SLVT (7.68%; 4.23% with the partitions), floorplan, xprop,
grid joins, insertion (core_clk 440.9 ps at SS), skew (72.5 ps across the
levels at SS), schedule, port skew (8.3 ps), clock slew (no clock-path limit
set) and scan shift (all seven chains, 1,169 s) passed. The schedule's store
row now lands within target on the flat design:

.. code-block:: text

   CHECK schedule/u_exp_store/u_ram*/u_macro/clk/SS PASS -106.9ps -100+-15ps
   CHECK schedule/u_exp_store/u_ram*/u_macro/clk/FF PASS -61.4ps -55+-15ps

Flat timing failed on one hold path in func at FF:

.. code-block:: text

   CHECK flat_timing/setup/func/SS PASS 13.4ps >=0ps
   CHECK flat_timing/hold/func/SS PASS 16.4ps >=0ps
   CHECK flat_timing/setup/func/FF PASS 207.6ps >=0ps
   CHECK flat_timing/hold/func/FF FAIL -4.8ps >=0ps
   CHECK flat_timing/setup/shift/FF PASS 4780.9ps >=0ps
   CHECK flat_timing/hold/shift/FF PASS 4.4ps >=0ps

The path runs from the top's input ``scan_in[2]`` (input delay 0) through
four of the top's hold buffers and four of the partition's to
``u_channel0/u_fifo.entry_data[1301]``, the first flop of the partition's
FIFO chain, clocked by cap_clk0 through an entry's clock gate. Its data
arrives at 130.9 ps against a required 135.7 ps (clock 121.6 ps, uncertainty
8.0 ps, hold 6.1 ps). The top's sign-off times the partition by its FF timing
view and passed the path, and the top's ECO stage leaves paths from input
ports alone, so no stage of the flow saw it. It stays open
(``checks/flat_timing``): a hold buffer on that input in the top, an ECO
round and the top's sign-off again close it.

Weaknesses seen in this run
---------------------------

- Flat hold at FF misses by 4.8 ps on the scan input into channel 0 (above).
- Hold at the top's host inputs is +2.4 ps at FF: the ECO stage repairs no
  path from an input port.
- The partition's databases differ between builds from the clock stage on,
  at the same inputs and thread count (setup +13.4 ps here, +19.9 ps in
  ``channel-release``).
- The ECO stage's clock step moves a store pin by whole delay cells or
  flavour steps; ``u_ram3`` landed 7.0 ps early at SS in the flow's
  extraction and 12.5 ps early on the top alone with the sign-off
  extraction, within the 15 ps of the schedule.

Release bars
------------

At commit ``2d714a8``, which holds this record and ``runs/signoff.csv`` from
the run, ``signoff run --release`` ran on both levels in the same build, each
into its own folder, at 6 threads:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's main figures with ``runs/signoff.csv``.
CI (``bash .ci/run``) passed 10 of 10 steps in 633 s on a clean clone of
``2d714a8`` with an empty HOME.


The flat hold miss above was closed in release 1.1 (``runs/release_1_1.rst``).
