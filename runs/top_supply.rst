Top power grid: static drop per rail
====================================

The sign-off run top-clean read a static drop of 19.9 mV (2.85%) on VDD and
34.4 mV (4.91%) on VSS at the top, against the top's share of 2% (14 mV), with
the worst point at the middle of every partition. The partition's own run read
0.95% on VDD and 0.84% on VSS against its 1%. This record gives the cause, the
grid that replaced the top's M7 to M9, and the figures of the analysis on the
grid stage.

Cause
-----

The analysis draws each partition's current at one node tied to the middle of
every M6 pin strap (x = 53.712 um), so each partition is a line sink of
81.7 mA per rail down its middle. The old grid met that line unevenly:

- The VDD bump column stood at x = 51.26 um, 2.45 um from the line, while the
  VSS columns stood at 26.46 and 69.66 um. VSS current had to cross 16 to
  27 um on M8, whose 1.6 um straps came every 21.6 um.
- The nearest VDD M7 strap crossed the pins 1.42 um from the line, the VSS
  straps 2.41 and 2.99 um, and the M6 pin (0.288 um wide) between them carried
  up to 1.6 mA.
- M7 ran up to 10.8 um between M8 straps.

Both nets had the same strap counts and the same V7 and V8 counts (V6 differed by 3%), so the grid itself was not
asymmetric. The drop by layer was read by rerunning the analysis with one
layer's resistance set to 1e-5 ohm a square (or per cut), one layer at a time.
Zeroing a layer also removes its part in spreading current sideways, so the
figures overlap and do not add up.

.. list-table:: Worst drop in mV with one layer near zero (grid stage)
   :header-rows: 1

   * - Layer zeroed
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - none
     - 19.9
     - 34.3
     - 5.88
     - 6.46
   * - M9
     - 15.4
     - 28.4
     -
     -
   * - V8
     - 18.7
     - 33.0
     -
     -
   * - M8
     - 13.6
     - 14.8
     - 3.76
     - 3.67
   * - V7
     - 19.1
     - 33.2
     -
     -
   * - M7
     - 10.6
     - 30.2
     -
     -
   * - V6
     - 19.3
     - 34.1
     -
     -
   * - M6
     - 4.4
     - 7.1
     - 1.66
     - 1.81

On the old grid M8 alone held 19.5 mV of the VSS drop and 6.3 mV of VDD's, and
M7 held 9.3 mV of VDD's. On the chosen grid only M8 and M6 were rerun.

Grid
----

M8 and M9 carry only power, so they were sized from the current. M8 straps
(0.96 um, 0.5 um apart) follow the partition's M6 pin pairs at the M6 pitch of
4.32 um, each within 0.54 um of its pin, so M7 steps from a pin to M8 almost at
once. M9 straps are 3.2 um wide at 8.64 um per rail, with VDD 2.1 um west and
VSS 2.1 um east of the line. The bumps stay 43.2 um apart per rail (five M9
periods): one column of each rail stands on those two straps, the others every
43.2 um, and VSS rows lie 21.6 um above VDD rows.

Over the partitions, M7 straps (0.544 um, the widest the width table allows)
alternate every 1.28 um, 2.56 um per rail, in the partitions' macro grid. They
replace the top's 5.4 um straps there only, so the channel and the east half
keep every M7 track. VSS stands 0.576 um west and VDD 0.704 um east of the
line. The partition's analysis keeps a feed point only where its M6 pins hold
a node, which is every 0.64 um from 0.22 um off the partition's west edge, so
every crossing lies on that grid. The first grid with straps 0.32 um from the
line put every crossing 0.276 um off it: the partition then read 12.3% (VDD)
and 13.9% (VSS), with most feed points lost.

In the top's analysis the partition's current runs 0.58 to 0.70 um along its
M6 pin to the nearest strap of its rail, and the pins also carry current
sideways between straps. The partition's run counts its M6 between crossings
and everything below, fed at the crossings. The M6 pin piece between the pin
middle and the first crossing is therefore counted by both runs: with M6 near
zero the top read 1.66 mV (VDD) and 1.81 mV (VSS) instead of 5.88 and 6.46 mV,
so at most about 4.2 and 4.7 mV of the top's figure is partition metal. This
overlap makes the sum of the two levels pessimistic, never optimistic.

.. list-table:: Grid
   :header-rows: 1

   * - Item
     - Before
     - After
   * - M7 over partitions
     - 0.544 um every 5.4 um per rail, 1.42 (VDD) and 2.41 (VSS) um from the line
     - 0.544 um every 2.56 um per rail, 0.704 (VDD) and 0.576 (VSS) um from the line
   * - M8
     - 1.6 um every 21.6 um per rail
     - 0.96 um every 4.32 um per rail, on the M6 pin pairs
   * - M9
     - 1.6 um every 21.6 um per rail
     - 3.2 um every 8.64 um per rail
   * - VDD bump columns (um)
     - 8.06, 51.26, 94.46, 137.66, 180.86
     - 8.412, 51.612, 94.812, 138.012, 181.212
   * - VSS bump columns (um)
     - 26.46, 69.66, 112.86, 156.06, 199.26
     - 12.612, 55.812, 99.012, 142.212, 185.412
   * - Bump rows (um)
     - VDD 10.8 + 43.2 k, VSS 32.4 + 43.2 k
     - unchanged
   * - V6 cuts VDD / VSS
     - 78,750 / 81,081
     - 113,862 / 119,445
   * - V7 cuts VDD / VSS
     - 114,660 / 114,660
     - 457,464 / 478,884
   * - V8 cuts VDD / VSS
     - 39,200 / 39,200
     - 526,848 / 529,088
   * - M7 tracks free, channel (x 102.5 to 112.0)
     - 109 of 149
     - 109 of 149
   * - M7 tracks free, store column
     - 201 of 261
     - 201 of 261
   * - M7 tracks free, east logic
     - 1,016 of 1,316
     - 1,016 of 1,316
   * - M7 tracks free, partition column
     - 1,222 of 1,602
     - 877 of 1,602

Runs
----

Every top figure comes from analyze_power_grid on the grid stage (3_pdn.odb
built from the top's floorplan), with the sign-off layer
resistances, sources as pins at the bumps (five points over each 16 um pad),
57.2 mW in each partition and 9.17 mW in each store, as in the sign-off
script. The top's own cells (4.2 mW) are not placed at that stage and are left
out. The old grid read 19.9 and 34.3 mV there, against 19.9 and 34.4 mV in
top-clean. The partition figures come from the sign-off's own partition
script of top-clean with only the feed points replaced by those of
signoff/dcu_channel.sources.toml.

.. list-table:: Candidates (worst drop in mV)
   :header-rows: 1

   * - Grid
     - Top VDD
     - Top VSS
     - Partition VDD
     - Partition VSS
   * - old grid and bumps
     - 19.9
     - 34.3
     - 6.68
     - 5.89
   * - old grid, VSS bumps moved to x = 48.06 um
     - 19.9
     - 26.8
     -
     -
   * - new M8, M9 (1.7 um every 5.4 um) and bumps, old M7
     - 8.66
     - 12.3
     - 6.68
     - 5.89
   * - as above with M7 pairs over the partitions, 0.64 um off the line
     - 6.48
     - 6.42
     -
     -
   * - M7 pairs around the line (0.32 um each side)
     - 4.27
     - 5.85
     - 85.8 (12.3%)
     - 97.5 (13.9%)
   * - as above, M9 3.2 um every 8.64 um
     - 4.23
     - 5.01
     - 85.8 (12.3%)
     - 97.5 (13.9%)
   * - chosen: M7 on the partition's node grid, 0.576 and 0.704 um off the line
     - 5.88 (0.84%)
     - 6.46 (0.92%)
     - 5.86 (0.84%)
     - 4.98 (0.71%)

The chosen grid gives up about 1.5 mV at the top against the straps 0.32 um
from the line, so that every partition feed point counts. The worst top
points are the middles of u_channel1 (VDD, 5.88 mV) and u_channel0 (VSS,
6.46 mV), and the stores read 2.9 to 3.3 mV. The worst partition point is the
lane 0 histogram macro on both rails. Per rail the two levels add to 1.68%
(VDD) and 1.63% (VSS) against 3%.

A first point list for the grids with straps 0.32 um from the line also held
the crossings of the top's short M7 pieces between the partitions, which cross
no pin (VDD then read 9.38 mV). The point generator now keeps only straps that
run over every partition's pins.

Sign-off
--------

The partition's whole sign-off in run ``channel-release``, fed at the new
crossings, read what the trial read:

.. code-block:: text

   drop/VDD pass 0.83757 % (at most 1), 5.86 mV at g_lane[0].u_hist_lane.u_ram.u_macro (41.464, 80.256)
   drop/VSS pass 0.71086 % (at most 1), 4.98 mV at g_lane[0].u_hist_lane.u_ram.u_macro (41.464, 79.872)

The top's whole sign-off in run ``top-release``, with its own cells and the
partitions' sign-off power, read slightly less than the grid-stage trial:

.. code-block:: text

   drop/VDD pass 0.83629 % (at most 2), 5.85 mV at u_channel1 (53.712, 159.684)
   drop/VSS pass 0.78229 % (at most 2), 5.48 mV at u_channel0 (53.712, 57.78)

The ir check itself reported FAIL in that run only because the open-items
list still held the row of the earlier miss, under which nothing failed; the
row is removed. Per rail the two levels add to 1.67% (VDD) and 1.49% (VSS)
against the block's 3%. Sign-off's drc passed on the new M7 to M9 arrays
(0 violations outside the classes that stock blocks break too).

Not run
-------

Per-layer reruns on the chosen grid were made for M8 and M6 only.

