Release 1.1 run
===============

Run ``top-1.1`` is the top of the release 1.0 build (``runs/release_1_0.rst``)
built again from its repair stage, after the top's hold repair began to allow
for what the partition's timing view leaves out. The partition
(``channel-1.0``) was not built again: no input of any of its stages changed.
Everything ran in the clone whose ``build`` started empty for release 1.0, at
8 threads a stage:

==========================================  ==========  ===========================================
Step                                        Commit      What ran
==========================================  ==========  ===========================================
partition, every stage                      ``7fd216d`` as recorded for release 1.0; its stamps
                                                        matched at ``bff6f44``, so nothing ran again
top, synthesis to detailed placement and    ``8f62927`` as recorded for release 1.0; stamps matched
the clock stages
top, repair to GDS                          ``bff6f44`` the stamps of repair, global route and
                                                        every later stage had changed
sign-off, ``make signoff -j6                ``bff6f44`` both levels, every own script
SIGNOFF_ARGS=--record``
==========================================  ==========  ===========================================

A first ``make signoff`` at ``6db789f`` was stopped two minutes in, in the
top's global route: the commit after it only rewrote the comment of the new
setting, which the repair and global-route stages read too, so it would have
built those stages again.

The make run ended ``25 passed, 0 failed``.

Cause of the flat hold miss of release 1.0
------------------------------------------

Release 1.0 missed flat hold at FF by 4.8 ps on ``scan_in[2]`` into
``u_channel0/u_fifo.entry_data[1301]``, a path that the top's sign-off passed
at +4.6 ps through the partition's FF view. The view asks 59.0 ps of hold at
that pin; timed flat, the same path needs 65.5 ps (interior clock 112.8 ps,
hold 6.1 ps, interior data 53.4 ps, all derated). Taken without the derates
(0.95 early, 1.05 late) the same delays give 57.3 ps, close to the view's
figure: the views are written by ``write_timing_model`` from constraints that
carry the derates, but its check values read as if without them. A check at a
partition pin then asks less than the flat path by about 5% of the
partition's interior clock latency and data delay.

``scripts/probes/partition_pin_hold.py`` measures that gap at every input pin
of every partition copy: the pin's own check on the view against the worst
path through the pin in the flat design, timed as the flat timing check times
it. It is a probe that prints figures, not a check. On top-1.0 (a session
outside make, same method) and on top-1.1:

.. code-block:: text

   top-1.0: 632 pins timed both ways, gap view minus flat: most 7 to 8 ps, largest 16.1 ps (u_channel0/exp_data[28])
   top-1.1: 632 partition pins timed both ways (632 on the view, 632 flat), func at FF
            gap, view minus flat (ps): median 7.9, largest 16.3, smallest -42.3
            lowest flat slack: 11.7 u_channel0/exp_valid, 15.7 u_channel0/exp_data[36], 16.5 u_channel0/scan_in[2]

A negative gap is a pin whose flat path reads better than its view, where the
worst path through the pin starts elsewhere than the view's.

The fix is in the top's hold repair (``flow/dcu_top/eco.tcl``): the repair,
global-route and ECO stages give the partitions' 12 clock pins a hold
uncertainty 16 ps above the constraints' 8 ps, so every check at a partition
pin aims 16 ps higher, and nothing else changes. The constraints, and with
them the top's sign-off, keep 8 ps; the flat timing check judges the result.
The largest gap on top-1.1, 16.3 ps, is 0.3 ps above the allowance; that pin
keeps +27.3 ps flat.

Top
---

The top took 93 minutes from repair to GDS (repair 1, global routing 6,
detailed routing 30, ECO stage 49, final 7). Global routing ended with setup
+11.9 ps at SS and hold +19.9 ps at FF, with 1,120 hold buffers (8.00%), three
more than top-1.0. Detailed routing left 0 violations. The ECO stage ran two
rounds, each in a session of its own:

.. code-block:: text

   eco: hold uncertainty 24 ps at 12 partition clock pins
   stage 12_eco round 1 before: setup ss +12.9, ff +138.1 ps, hold ss +10.1, ff -1.6 ps, 4 hold endpoints under 4.0 ps, 4 slew, 0 capacitance, 0 fanout
   eco clock core_clk: partition pins 216.7 ps, registers 390.9 ps, target 394.2 ps, after flavour steps
   eco clock ring_clk: partition pins 271.8 ps, registers 328.7 ps, target 329.7 ps, after flavour steps
   eco clock: 3 flavour steps, 0 delay cells added or taken out
   stage 12_eco round 1: setup ss +57.4, ff +177.5 ps, hold ss +15.4, ff +4.3 ps, 0 hold endpoints under 4.0 ps, 1 slew, 0 capacitance, 0 fanout; 51 cells added, 0 resized, 3 changed flavour, 0 removed, 102 nets routed again, 0 markers, 1463 s
   stage 12_eco round 2 before: setup ss +13.0, ff +138.3 ps, hold ss +15.4, ff +5.1 ps, 0 hold endpoints under 4.0 ps, 1 slew, 0 capacitance, 0 fanout
   stage 12_eco round 2: setup ss +18.4, ff +145.8 ps, hold ss +15.4, ff +5.1 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 1 cells added, 0 resized, 18 changed flavour, 0 removed, 4 nets routed again, 0 markers, 1399 s

The ECO stage added 50 hold buffers: 40 on the upload registers' data inputs
from the host ports, 3 on the store's scan inputs, 2 on the partitions' scan
inputs and 5 elsewhere (``doc/hold_buffers.inc``).

Sign-off:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ================  ================
Figure                                  top-1.0           top-1.1
======================================  ================  ================
sign-off verdict                        PASS, 29 checks   PASS, 29 checks
setup, func SS, registers (ps)          +128.4            +142.3
setup, outputs (ps)                     +90.9             +77.3
hold, FF (ps)                           +2.4              +5.1
static drop VDD / VSS                   0.84% / 0.78%     0.84% / 0.78%
power at the workload (mW)              269.6             269.6
hold buffers                            1,128, 8.06%      1,170, 8.33%
SLVT, top / with partitions             7.68% / 4.23%     7.89% / 4.25%
flat setup / hold, func (ps)            +13.4 / -4.8      +13.4 / +5.1
flat hold, shift FF (ps)                +4.4              +5.1
store row, flat, SS / FF (ps)           -106.9 / -61.4    -95.7 / -61.3
unscheduled skew across, SS (ps)        72.5              79.9
======================================  ================  ================

The worst hold at sign-off is +5.1 ps at FF, on the scan hop from
``u_upload.store_addr[6]`` to ``u_upload.store_remaining[6]``; the host inputs,
+2.4 ps in top-1.0, now have more. Setup is worst at the output
``scan_out[0]`` (+77.3 ps, from ``u_upload.head_data[4]``); the worst register
path is ``host_dn_ready`` into ``u_download.skid_data[50]`` (+142.3 ps).

Partition
---------

The partition's databases are those of ``channel-1.0``. Its sign-off ran
again at ``bff6f44`` and gave the same verdict and figures:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.013443 hold_slack_ns=0.006719 ...

Own checks
----------

Every own check of both levels passed (25 of 25). At the top: utilization and
channels (widest 9.98 um, between two store macros), hold buffers (8.33%),
SLVT (7.89%; 4.25% with the partitions), floorplan, xprop (three seeds, no
unknown), grid joins, insertion (core_clk 444.0 ps at SS, 275.9 ps at FF;
cap_clk 205.5 ps at SS), skew (79.9 ps across the levels at SS, 50.4 ps in a
partition), schedule (every row in every copy within target), port skew
(8.3 ps), clock slew (no clock-path limit set) and scan shift (all seven
chains, 981 s). Flat timing:

.. code-block:: text

   CHECK flat_timing/setup/func/SS PASS 13.4ps >=0ps
   CHECK flat_timing/hold/func/SS PASS 15.4ps >=0ps
   CHECK flat_timing/setup/func/FF PASS 221.4ps >=0ps
   CHECK flat_timing/hold/func/FF PASS 5.1ps >=0ps
   CHECK flat_timing/setup/shift/FF PASS 4773.1ps >=0ps
   CHECK flat_timing/hold/shift/FF PASS 5.1ps >=0ps

The worst flat hold in func at FF is the same scan hop in the upload as at
sign-off. Inside the partitions it is +5.8 ps (``u_channel0``, a scan hop
into the fail log), against +6.7 ps for the partition alone. The store row of
the schedule, measured flat, is -95.7 ps at SS and -61.3 ps at FF against
-100 and -55 (within 15 ps).

Weaknesses seen in this run
---------------------------

- Hold margins are thin at both levels: +5.1 ps at the top and flat, +6.7 ps
  in the partition alone and +5.8 ps inside it when timed flat.
- The allowance for the view's gap is one figure for every pin, 16 ps, taken
  from top-1.0's largest gap; top-1.1's largest is 16.3 ps. The views
  themselves still leave out the derates, and a user of the partition who
  times it by its views must allow for that (``doc/integration.rst``).
- The partition's databases differ between builds from the clock stage on,
  at the same inputs and thread count.
- No build from an empty folder ran at one commit for release 1.1: the
  stages that did not run again were matched to ``bff6f44`` by make's
  content stamps, and since the partition's flow does not repeat exactly
  from the clock stage on, a fresh build may give other figures.
- The ECO stage's second round reroutes the whole top for one added cell
  (23 minutes), since each round ends with a detailed route of the routed
  database.

Release bars
------------

At commit ``24c36a5``, which holds this record and ``runs/signoff.csv`` from
the run, ``signoff run --release`` ran on both levels in the same build, each
into its own folder, at 6 threads:

.. code-block:: text

   SIGNOFF PASS dcu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's main figures with ``runs/signoff.csv``
(17 of 17 items at each level). CI (``bash .ci/run``) passed 10 of 10 steps
in 525 s on a clean clone of ``24c36a5`` with an empty HOME. The top's
hand-off views were written again from top-1.1 (``make views`` and
``make handoff LEVEL=dcu_top``).
