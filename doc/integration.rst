Brescian-DCU integration notes
==============================

Brescian-DCU is a hardened block of the pattern ASIC's digital subsystem. The
ASIC carries eight copies for its 32 capture channels, each copy serving four
channels. A copy is the top level ``dcu_top``, about 220 um by 440 um (the
routed outline is given in the run records), with its four channel partitions
and 24 SRAMs inside. Its behaviour at the ports is defined in the Brescian-DCU
interface specification, and its design in the Brescian-DCU specification.

Placement
---------

The capture ports are on the west edge, at the heights of the partitions that
they feed, channel 0 at the south. The host streams, the sequencer ports and
``core_clk`` are on the east edge near mid-height, and the ring and scan ports
on the south edge. The block is placed so that each channel's pin-electronics
front end reaches the west edge and the host DMA and sequencer the east edge.
Each copy has a register ring of five nodes from ``ring_in`` to
``ring_out``.

The block uses every metal layer up to M9, with M8 and M9 for power, so no
chip-level signal is routed across it.

Hand-off views
--------------

``make handoff LEVEL=dcu_top`` takes the views of the routed top from the back
end, writes its constraints, and copies them into ``build/handoff/dcu_top/``
with their SHA-256 sums in ``SHA256SUMS``. ``LEVEL=dcu_channel`` does the same
for the partition, whose views chip integration needs only where it reads the
top's netlist with its hierarchy. A view that is out of date with its inputs is rebuilt
first, so the target can take hours after a change. The rules are in
``flow/handoff.mk``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - File
     - Made by
     - Corner or mode
     - Read by
   * - ``LEVEL.gds``
     - ``make gds``: ``flow/lib/stream.py`` streams ``final.def`` with the
       kit's cell layouts; the top's merges the partition's ``final.gds``
     - all
     - sign-off drc and lvs of the level; the partition's also by the top's
       sign-off, as the block's layout
   * - ``LEVEL.lef``
     - ``make views``: ``flow/lib/views.tcl``, ``write_abstract_lef`` of
       ``final.odb``
     - all
     - the partition's by the top's flow from its floorplan on and by the
       top's sign-off; the top's by no check
   * - ``LEVEL.ss.lib``, ``LEVEL.tt.lib``, ``LEVEL.ff.lib``
     - ``make views``: ``flow/lib/views.tcl``, ``write_timing_model`` with one
       corner loaded, from that corner's SPEF and the views constraints, with
       the level's derates and slew limits folded in by
       ``flow/lib/view_arcs.tcl`` and ``flow/lib/view_arcs.py`` (see Timing
       views); the top's are written from the flat design
     - SS, TT, FF
     - the partition's SS and FF views by the top's flow, and all three by
       the top's sign-off timing; the SS and FF views of both levels by the
       views check of ``make signoff``
   * - ``LEVEL.v``
     - ``make views``: ``flow/lib/views.tcl``, ``write_verilog`` of
       ``final.odb`` without fill
     - all
     - the netlist that sign-off exports from ``final.odb`` is the same apart
       from the tap cells, which it leaves out; that export is what the scan
       shift and flat timing scripts read
   * - ``LEVEL.ss.spef``, ``LEVEL.tt.spef``, ``LEVEL.ff.spef``
     - ``make views``: ``flow/lib/views.tcl``, ``extract_parasitics`` of
       ``final.odb``
     - SS, TT, FF (one extraction)
     - the Liberty step; sign-off extracts its own parasitics, equal to these
       but for the date line, and its timing and the project's clock and flat
       timing scripts read those
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make handoff``: ``scripts/report/handoff_sdc.tcl``, ``write_sdc`` of
       ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc`` on
       ``final.odb`` with the SPEF of every corner
     - ``func``, ``shift``
     - no check reads the written file; sign-off times its two modes from
       the constraint files that it is written from

LEVEL stands for ``dcu_top`` or ``dcu_channel``. The kit has one set of
extraction rules, so the three SPEF files are copies of one extraction, and
the corners differ only in their Liberty.

The mode files of ``constraints/`` source ``LEVEL.sdc``, which in turn sources
the sign-off command's procedures that count a port budget from the mean
clock arrival. The hand-off constraints therefore are not those files but the
timer's account of them on the routed database: every loop unrolled, clocks
propagated, ``scan_en`` held by case analysis, and each budget counted from a
named register pin, the one nearest the mean arrival of its clock at SS, TT
and FF together. They need nothing else, and their times are in ps,
capacitances in fF and resistances in kohm, the units of the kit's Liberty.
Read back alone in OpenSTA with the kit's Liberty and the hand-off netlist and
SPEF, the partition's files of run ``channel-clean`` gave the sign-off's worst
slacks in ``func`` (setup +13.4 ps at SS, hold +24.6 ps at SS and +6.7 ps at
FF). In ``shift`` they gave +7.4 ps of hold at FF, as did the constraints that
the sign-off command wrote for its own run when read the same way, against
the +6.7 ps that it reported. The top's files of run ``top-chain-end`` gave
setup +56.8 ps at SS (sign-off +55.7 ps) and hold -10.6 ps at FF, the open
hold miss at the store's inputs.

The kit's SRAMs (fakeram_256x128, fakeram_256x64, fakeregfile_128x64) have no
layout and only a typical timing view. Their cells are empty in the GDS, and
timing figures that depend on them are estimates. Each Liberty view is written
with only its corner loaded, so that the fast view does not carry the slow
clock-to-output, which would hide hold failures at the chip level.

Timing views
------------

``write_timing_model`` sets the constraints' timing derates aside while it
writes a view, at any setting (OpenSTA does so on purpose, together with the
port delays and loads), so the views that it writes ask for less hold than
the design timed flat. A
check at a partition input of run ``top-1.1`` asked 7.9 ps less at the median
and 16.3 ps less at most. Every view is therefore rewritten after the tool
has written it. A second process, started once the one that wrote the view
has ended, measures each arc that the tool wrote again from its pin alone,
as the tool measures it, but with the level's
derates in force, and the generator checks that the same measurement without
the derates gives the tool's own value. The view then takes the derated
value:

* a setup or hold check takes the derated margin;
* a clock-to-output arc becomes a pair, the late-derated maximum and an
  early-derated minimum, which the timer tells apart by an SDF condition of
  its own, since the tool writes only the maximum;
* a setup check under ``set_max_delay -ignore_clock_latency`` in the level's
  constraints (the reset inputs) leaves the clock latency out, as the parent
  times such a path.

Each arc is measured four times, with the clock ports and the data inputs
each at an ideal slew and at its limit, and keeps the worst value. The limits
are stated in the view as each input's ``max_transition``: 80 ps at a clock
port (the clock-path transition limit of the specification) and 100 ps at a
data pin. A parent must meet them, and the sign-off slew check holds it to
them.

At both levels each output is measured with no load, at 10 fF (the output
load of the constraints) and at 40 fF, with the wire inside the level from its
driver to the pin. The tool's tables hold the driving cell alone, without that
wire, so an output of release 1.1's partition whose top wire had 16 fF read
its far end 51 ps of slew faster through the view than flat
(``u_channel2/exp_req`` at FF, run ``top-1.1``). Both the clock-to-output
delays and the output transitions are therefore fitted to the measured values
at the three loads plus the pin's own capacitance, where the parent reads
them, interpolated between them and continued in a straight line beyond.
Below the lowest load the late delay keeps its correction, and so does a
transition that the line would take to zero. The measured loads are added to
each table's load index, so a parent reads the measured values exactly at
those loads, and a table holds more points than its template. The point with
no load is needed because most of the partition's outputs see less than 2 fF
at the top, and a line continued below 10 fF made the early edge at
``u_channel0/exp_req`` 31 ps slower than flat at FF (run ``top-1.3``). Each
output states the largest load plus its own capacitance as its
``max_capacitance``, and a parent must not load it more. The measuring
process reads the level's SPEF again after it sets each load, since OpenROAD
drops a port net's parasitics when a load is set on the port after them.

The parent derates a view's arcs by the level's own global factors (0.95
early and 1.05 late, which the sign-off command asks of every cell), so each
clock-to-output table holds the measured delay divided by that factor, and
the parent's derate gives back the derated delay. Check arcs take no derate.
Chip integration must derate ``dcu_top`` by the same factors. The top's own
views are written from the top timed with the partition's views.

The views check of ``make signoff`` (``scripts/checks/views.py``) compares the
views with the routed design in both modes at SS and FF. For the partition it
compares the worst slack through every input and output pin of each of the
four copies, timed through the views and flat, with the reconvergence credit
left out on both sides, since a pin's slack through a view takes more of it
than any of the pin's paths earns; for the top it compares each
arc with the same measurement on the flat design from the top's ports, reading
the view's tables at 10 fF plus the pin's own capacitance, as a parent does. It
fails on any pin at which a view is optimistic by more than 0.5 ps.

Run on the routed design of release 1.4 (runs ``channel-1.4`` and
``top-1.4``), with its own views, the check gave the figures below, in
``func`` (``shift`` gave the same but for fewer pins). Pessimism is the
view's margin over the design's, as a median over the pins or arcs compared
and at the largest.

=========  ======  ==========================  ===========  ==========  =========
Level      Corner  Comparison                  Compared     Pessimism,  Optimistic
                                                            median and  pins or
                                                            largest     arcs
=========  ======  ==========================  ===========  ==========  =========
partition  SS      setup, slack through pin    1,012 pins   18.4, 46.4  0
partition  SS      hold, slack through pin     1,000 pins   8.4, 37.1   0
partition  FF      setup, slack through pin    1,012 pins   13.4, 31.1  0
partition  FF      hold, slack through pin     1,000 pins   6.5, 22.6   0
top        SS      setup check                 702 arcs     34.4, 61.6  0
top        SS      hold check                  702 arcs     14.9, 45.5  0
top        SS      clock to output, min / max  184 arcs     0.0 / 21.4  0 / 0
top        FF      setup check                 702 arcs     21.9, 45.8  0
top        FF      hold check                  702 arcs     8.4, 26.7   0
top        FF      clock to output, min / max  184 arcs     0.0 / 13.2  0 / 0
=========  ======  ==========================  ===========  ==========  =========

No pin or arc is optimistic. The least margin is the partition's hold at
FF, where the worst pin through the view equals the routed design to under
0.05 ps.

Clocks and resets
-----------------

============  =====================  ===========================================================
Clock         Frequency              Relation
============  =====================  ===========================================================
core_clk      1.125 GHz              chip clock, with at most 595 ps of insertion delay inside
cap_clk0..3   250 MHz to 550 MHz     forwarded with each channel's data, asynchronous to the core
                                     and to each other
ring_clk      100 MHz                asynchronous to the others
============  =====================  ===========================================================

The capture clocks may stop at any time. If one stops during a run, the host
ends the run with an ABORT command, which ends it in every channel and keeps
the results.
A channel compares at most four samples per core cycle. A capture clock faster
than half the core clock offers more than that, and the FIFO then overflows,
which the channel reports in its overflow flag.

Each reset pin is active low and asynchronous, and may be applied and released
in any order, with every clock running or stopped. Each must be held low for
at least its minimum length.

=============  =======  ===================================================
Pin            Minimum  Clears
=============  =======  ===================================================
core_rst_n     20 ns    core side of the top and every channel, and every
                        capture side
cap_rst_n0..3  20 ns    capture side of channel N
ring_rst_n     40 ns    ring side of every node
=============  =======  ===================================================

After a core reset, or a capture reset of a channel, the sequencer reaches
READY only once the capture clock of each channel so reset has run for five
cycles after the reset. A channel without a capture clock therefore keeps all
four from running.

In the scan shift mode every clock root runs at 100 MHz with ``scan_en`` held
at 1. In functional use ``scan_en`` must be held at 0.

Port timing budgets
-------------------

The block is timed and signed off against the budgets below in the functional
mode. Every port is driven by BUFx4_ASAP7_75t_R, and every output sees 10 fF.
The chip's wiring and drivers to the block's pins must fit inside them.

=======================================  ========  ======================  ===================  ================================
Ports                                    Clock     Input delay, min / max  Output delay, max    Counted from
=======================================  ========  ======================  ===================  ================================
``cap_dataN``, ``cap_validN``            cap_clkN  150 ps / 800 ps                              the forwarded clock at its pin
``host_up_valid``, ``host_up_data``,     core_clk  0 / 400 ps                                   the mean clock arrival
``host_dn_ready``
``host_up_ready``, ``host_dn_valid``,    core_clk                          450 ps               the mean clock arrival
``host_dn_data``
``seq_trigger``                          core_clk  0 / 350 ps                                   the mean clock arrival
``seq_done``, ``seq_fail``               core_clk                          350 ps               the mean clock arrival
``ring_in_valid``, ``ring_in_data``      ring_clk  0 / 4.5 ns                                   the mean clock arrival
``ring_out_valid``, ``ring_out_data``    ring_clk                          4.5 ns               the mean clock arrival
=======================================  ========  ======================  ===================  ================================

The capture inputs are single data rate on the rising edge of the forwarded
clock. Their delays count from the clock at the block's pin, so the chip keeps
each channel's data and clock matched up to that pin.

Power
-----

The supply pins are the VDD and VSS straps on M9, with M8 straps below them,
over the whole block. The block's static drop limit of 3% per rail is shared
out as 1% inside a partition and 2% at the top level. The top level is signed
off with its supply fed at bumps on a 50 um grid for each rail, with VSS offset
from VDD by 25 um in x and y, each bump feeding the M9 straps under a 16 um
pad. The chip
must deliver the supply at the M9 straps at least that densely, because the
drop above the block's pins is not part of its 3%.

For the analysis the SRAMs draw 5 mW for each fakeregfile_128x64, 3 mW for each
fakeram_256x64 and 6 mW for each fakeram_256x128, which is 116 mW for one
block and 928 mW for eight. The block's total power from its sustained
workload is given in the run records.

What the chip must not do
-------------------------

- Drive ``scan_en`` high in functional use. It opens every clock gate and
  selects the scan path of every flop.
- Send a ring request before the reply to the previous one has left
  ``ring_out``. The ring has no flow control, and a second request can meet
  the first one's reply.
- Expect a reply to a request whose hop count passes every node. It returns
  at ``ring_out`` as a request, and no reply follows.
- Hold a reset pin low for less than its minimum length.
- Route signals across the block, or connect its supply anywhere but the M9
  straps.
