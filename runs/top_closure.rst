Top closure: hold at the store, clock arrivals as routed, flat timing
====================================================================

The top rerun ``top-chain-end`` passed every logic check but missed hold at
FF by 10.6 ps at 23 data inputs of ``u_exp_store.u_ram1.u_macro``, whose
launching registers (``u_ram0``'s write data) sat on the top's register tree.
Its flat timing of run ``top-clean`` missed setup in func at SS by 3.3 ps at
``u_upload.skid_data[56]``, and its store clocks missed their schedule. The
three misses have one cause: the clock stage sets the top's register tree and
the store pins on placement estimates, and the routed wires move the two
branches apart.

Where the hold went
-------------------

``report_checks -path_delay min -scenes ff -to u_exp_store.u_ram1.u_macro/wd_in[124]``
on ``10_grt.odb`` (global-route parasitics) and on ``11_route.odb`` with the
flow's own extraction, which gives sign-off's -10.55 ps exactly:

==========================================  ============  ==============  ===============
Part of the hold path (ps)                  global route  extracted       effect on hold
==========================================  ============  ==============  ===============
launch clock at ``u_ram0.wdata[124]/CLK``   225.5         205.0           -20.6
data, CLK to ``wd_in``                      58.4          56.5            -1.9
capture clock at ``u_ram1.u_macro/clk``     198.0         216.2           -18.2
slack                                       +30.1         -10.6           -40.7
==========================================  ============  ==============  ===============

Routed lengths are within 3% of the guides on every net of the path, so the
loss is estimate against extraction, in the clock. The spine nets read slower
extracted than estimated (``core_clk_spine_net``, 197 um on M7, 13.2 to
24.2 ps of wire, 0.197 fF/um against the estimate's 0.147), and the register
tree below ``clkbuf_0_core_clk`` 15.3 ps faster (0.09 to 0.15 fF/um against
about 0.18). The 23 failing pins had +29.5 to +43.9 ps at global route; the
+20 ps of the earlier note was the whole design's worst. The route allowance
of 20 ps cannot cover an error between two trees that err in opposite
directions.

Fix in the flow
---------------

The ECO stage (``flow/lib/eco.tcl``, a make stage of both levels between
``route`` and ``final``) extracts the routed database in an ``openroad``
session of its own (``flow/lib/extract.tcl``, since ``extract_parasitics``
rewrites the wires of the session that runs it), reads the SPEF at SS and FF,
and repairs slew, capacitance, fanout, setup and hold to a target of the
level's hold margin or 4 ps, whichever is larger (6 ps in the partition, 4 ps
at the top). Changed and moved cells are routed again incrementally, with the
other cells locked, and the stage fails on any routing marker or antenna. It
stops after two rounds or once everything is met, and saves an unchanged
database when nothing needed repair.

At the top it first sets the clock again on the extracted wires
(``flow/dcu_top/eco_clock.tcl``). The register tree's delay chain is
lengthened or shortened until the registers' mean arrival is back at the
partitions' registers (the spine's arrival at the partition pins plus the
view's latest register, less the 34 ps lead), and each store pin gains or
loses delay cells until it is nearest to its SS and FF targets from the
registers' new mean. A dry run on a routed trial top (run ``top-trial``,
below) moved the registers from 384.4 to 401.9 ps against a target of
403.5 ps, and took the store offsets from -66 to -88 ps at SS to -96.9 to
-110.8 ps (target -100), and to -42.8 to -52.4 ps at FF (target -55), with
seven delay cells.

The first version of the stage, without the clock step, ran on a copy of
``top-chain-end``'s routed database at 4 threads:

.. code-block:: text

   stage 12_eco before: setup ss +38.2, ff +210.0 ps, hold ss +30.2, ff -10.6 ps, 27 hold endpoints under 4.0 ps, 8 slew, 0 capacitance, 0 fanout
   stage 12_eco round 1: setup ss +38.2, ff +210.0 ps, hold ss +33.9, ff +5.3 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 56 cells added, 0 resized, 0 removed, 110 nets routed again, 0 markers, 2758 s

=====================================  ===============  ===============
Figure                                 before           after
=====================================  ===============  ===============
sign-off setup SS / FF                 +55.7 / +224.9   +55.6 / +224.8
sign-off hold SS / FF                  +30.2 / -10.6    +33.9 / +5.25
failing hold endpoints at sign-off     23               0
slew over the flow's 260 ps            8                0
hold buffers                           1,131 (7.94%)    1,181 (8.26%)
=====================================  ===============  ===============

Sign-off's and the flow's extraction gave the same slack, to 0.01 ps, at
every register and macro endpoint (3,655) before and after. Paths from input
ports read up to 12.5 ps (FF) and 14.9 ps (SS) worse at sign-off, since
sign-off takes a reference register for the port budgets at each corner and
the flow one for both; the nearest is ``u_channel0/scan_in[0]`` at +7.25 ps.
Run on its own output, and on the routed partition, the stage met its targets
at once and saved the database unchanged.

Flat timing
-----------

The host ports' budgets count from the mean clock arrival of every register.
Flat, the partitions' registers take part, and the reference register that
sign-off's procedure picks arrived 62 ps later at SS than on the top alone
(461.4 against 399.1 ps, late-derated), while the 333 ps path from
``host_up_valid`` through a 48-load enable to ``u_upload.skid_data`` had
+58.9 ps on the top alone. The flow mode of the top's constraints now times
the host and sequencer inputs 80 ps later than their budgets, so that repair
sizes those paths; the func and shift modes keep the budgets.

Run ``top-trial`` took the top from synthesis to routing with that margin
and the earlier grid (global route: setup +20.5 ps at SS, hold +19.7 ps at
FF, 8.15% hold buffers; routed, flow extraction: setup +28.2 ps, hold
+7.3 ps at FF). The flat check on its routed netlist and SPEF, with the
partition's sign-off netlist and SPEF of run ``channel-clean``:

.. code-block:: text

   CHECK flat_timing/setup/func/SS PASS 13.4ps >=0ps
   CHECK flat_timing/hold/func/SS PASS 23.1ps >=0ps
   CHECK flat_timing/setup/func/FF PASS 173.4ps >=0ps
   CHECK flat_timing/hold/func/FF PASS 5.7ps >=0ps
   CHECK flat_timing/setup/shift/FF PASS 4762.6ps >=0ps
   CHECK flat_timing/hold/shift/FF PASS 5.7ps >=0ps

The worst flat setup is now the partition's own readout path (+13.4 ps, as on
the partition alone), and the download and upload paths have moved away.

In the release run
------------------

Run ``top-release`` (see ``release.rst``) took the whole fix through make.
Sign-off timing passed with hold +6.2 ps at FF and setup +117.3 ps at SS, and
flat timing passed in both modes (setup +19.9 ps in func at SS, hold +2.4 ps
in func and +6.9 ps in shift at FF). The store row of the schedule did not:

.. code-block:: text

   CHECK schedule/u_exp_store/u_ram*/u_macro/clk/SS FAIL -132.4ps -100+-15ps
   CHECK schedule/u_exp_store/u_ram*/u_macro/clk/FF FAIL -78.9ps -55+-15ps

The ECO's clock step set the registers to 399.5 ps and the store pins within
4 ps of their targets, timing the nets that its delay cells split without
wires. Routed, those nets put the registers at 418.6 ps, 19 ps later, and the
store pins stayed, so they now stand 32 ps early at SS. The clock step has to
run again on the extraction that follows the ECO's own routing.

After the release run a trial of the ECO stage measured the clock again once
a round's routing was extracted, undid a balance move that left the
registers farther off, and was run on a copy of the release top's ECO
database at 8 threads, not through make. The first round took the registers
from 418.6 to 381.7 ps as timed without the new nets' wires; once routed and
extracted they read 402.2 ps against a target of 399.0 ps, and the store pins
300.5 to 306.2 ps at SS against 302.2 ps and 178.4 to 181.9 ps at FF against
180.2 ps:

.. code-block:: text

   stage 12_eco round 1: setup ss +38.8, ff +161.9 ps, hold ss +27.0, ff +6.2 ps, 0 hold endpoints under 4.0 ps, 0 slew, 0 capacitance, 0 fanout; 3 cells added, 0 resized, 5 removed, 8 nets routed again, 0 markers, 1498 s
   eco clock core_clk: partition pins 220.7 ps, registers 402.2 ps, target 399.0 ps
   eco clock u_exp_store.u_ram0.u_macro/clk: 303.9 / 181.8 ps at SS / FF against 302.2 / 180.2 ps
   eco clock u_exp_store.u_ram3.u_macro/clk: 306.2 / 181.9 ps at SS / FF against 302.2 / 180.2 ps

The second measurement churned the ring_clk branch and two store pins (a
move and its undo), and the second detailed route of the session then
crashed the router in pin access:

.. code-block:: text

   Signal 11 received
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, std::allocator<drt::frInst*> >&) in /usr/local/bin/openroad.bin

The trial is not committed. Measuring the clock after the ECO's routing
needs that pass in a session of its own (a second stage on the ECO's
database), and the step must leave a pin alone when it is within tolerance.

Flavour steps and a session a round
-----------------------------------

The error of that trial and of the release run has one cause. When the clock
step adds or takes out a delay cell, the net between the spine and the cell
changes its pins, its extracted parasitics are dropped, and the step times it
without a wire. Adding a cell therefore read about 20 ps early and taking one
out read 20 ps early as well (381.7 ps as timed, 402.2 ps once routed).

The ECO stage now changes the threshold flavour of the delay cells already
in the tree before it adds or takes out any. A flavour change keeps the
footprint and the pins, so every extracted wire stays valid and the step
reads the same arrivals that routing will give. On a delay cell of the
register branch one step read +5.6 ps (L to R) and -3.0 ps (L to SL) at SS.
The step goes along the register branch's balance cells and, for a store
pin, along every cell between the spine and the pin that drives nothing else.
It adds or takes out cells only in the first round, and a round that did so
starts a second, which measures the clock again on the routed wires with
flavour steps only. Flavour changes are not routed again. Every routed round
runs in a session of its own, so no session runs detailed routing twice.

Trials on copies of the release top, at 4 and 6 threads, outside make:

=================================  ==========  ==========  =============  =============
Database                           core_clk    ring_clk    store, SS      store, FF
=================================  ==========  ==========  =============  =============
release, after its ECO (routed)    +19.1       not read    -38 to -22     -26 to -16
second round, flavour steps only   +3.5        +3.6        +1.7 to +5.3   -7.1 to -3.0
whole stage from the routing       -4.2        +2.3        -6.2 to +6.3   -0.7 to +8.1
=================================  ==========  ==========  =============  =============

Registers are given against their target and store pins against theirs, in
ps, late positive.

The second row started from the first round's routed database of an earlier
trial and took 9 flavour steps with no routing; hold stayed at +6.2 ps at FF.
The third row is the whole stage from the release top's routed database: its
first round put every register mean and store pin within 8.1 ps of its
target with 9 flavour steps and added no cell.

A further trial showed that a cell added and taken out again also leaves
its net without a wire: u_ram0 read 300.2 / 183.1 ps in the session and
307.6 / 189.8 ps once routed, 15.0 ps late at FF. The step now judges every
move that adds or takes out a cell by that cell's own delay at SS and FF
(18.1 / 9.8 ps for a BUFx2 delay cell), moves a store pin one way only, and
takes a move when it brings the two corners' errors closer in sum, since the
flavour steps that follow move SS about three times as far as FF. On the
release top's routed database, u_ram0 stood at +5.2 / +13.0 ps after the
flavour steps; taking one delay cell out and stepping flavours again plan it at
-3.9 / +5.3 ps once routed. The second round measures the result on the
routed wires.

In the release 1.0 run (``release_1_0.rst``) the ECO stage's first round
reached every register mean and store pin with two flavour steps and no
added cell, and the flat schedule check read the store row at -106.9 ps at
SS and -61.4 ps at FF against -100 and -55 +-15 ps.
