Brescian-DCU design review
==========================

The plan of Brescian-DCU was reviewed against its requirements before any
design work. Concrete cases were worked through the plan by reading and
arithmetic, with figures from the ASAP7 LEF and Liberty files, and each finding
below is a case that failed. DR-1 to DR-13 come from the first review and
SR-1 to SR-6 from a second review of the corrected plan. The plan was fixed
for every finding. The status gives the test or run that covered the row, or
why it is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Entry code 1 with low limit 3 and sample 1. Code minus low in 9
       unsigned bits is 510, so an exact match fails. Code 248 with high
       limit 8 wraps in signed 9 bits, so sample 248 fails.
     - serious
     - Pass when s + low >= code and s <= code + high, both sums in 9 bits.
       Nothing is subtracted.
     - Directed cases at codes 0, 1, 254 and 255 with limits 0 and 15 on
       every lane, against the reference model.
     - passed in the bench run test=compare at both levels
   * - DR-2
     - The synchronized write pointer advances on two consecutive cycles.
       Two requests read the store on consecutive edges, both words want the
       channel's half bus in one cycle, and every later sample meets the
       wrong entry.
     - serious
     - Requests counted from the synchronizer's output, at most one every
       two cycles, each word at the FIFO output register exactly three cycles
       after its request.
     - Peak run, and a run that sweeps the capture clock's phase at 550 MHz
       with a ramp pattern that flags a sample compared against the wrong
       entry.
     - passed in the bench runs test=phase and test=peak
   * - DR-3
     - With a bus register at the channel's edge, group B's expected half
       reached its compare five cycles after the store read, against the
       limit of four.
     - serious
     - The register is removed. The store output register and the channel
       input register are the two ends of the wire, so group A compares three
       cycles after the read and group B four.
     - RTL assertion, active in every bench run, that fails when a compare
       comes more than four cycles after its store read.
     - passed: the assertion is active in every bench run
   * - DR-4
     - The planned peak run (1.0 GHz core, 550 MHz capture) offered 4.4
       samples per cycle against 4.0. The FIFO overflowed after about 130
       words at depth 16, before a figure could be taken.
     - serious
     - The peak run offers exactly four samples per cycle (1.0 GHz core,
       500 MHz capture), and the figure is the difference of two run lengths.
     - Peak run, which prints ``FIGURE peak_samples_per_cycle`` and asserts
       that the FIFO never overflows.
     - passed in test=peak: 4.0 samples a cycle, no overflow
   * - DR-5
     - A lane sees 0x40 then 0x41, both in word 0x20. The second read shares
       an edge with the first write, the bins differ and nothing is
       forwarded. 0x40, 0x41, 0x40 needs both halves of the merged word.
     - serious
     - Forward on a match of the word address b[7:1], taking the whole
       64-bit word just written from a register.
     - Directed patterns per lane (2k, 2k+1, 2k repeated, one code for a
       whole run) with histogram totals checked. The macro model returns
       unknown data on a same-word read and write.
     - passed in test=histogram
   * - DR-6
     - At depth 24 the pointer wraps from 47 to 0, which changes three bits
       of a plain Gray code. The synchronizer can capture a mix that decodes
       to 16, and a drained FIFO then shows 17 stale words.
     - serious
     - The pointer uses the centred part of a reflected Gray sequence, which
       changes one bit per step at every depth. Full and empty use decoded
       indices.
     - FIFO test at every depth from 8 to 24, with an exhaustive code check
       and random clock ratios, seen to fail once on a plain Gray code at
       depth 24.
     - passed at depths 8 to 24; the plain Gray code fails at 24 by the code and pointer checks, not by the data checks
   * - DR-7
     - Arm at cycle 0 and trigger at cycle 10. A sample increments word 100
       at cycle 20, and the clear zeroes it at cycle 101. Holding the samples
       back instead overflows the FIFO.
     - serious
     - A channel is ready only when its clear has ended. The sequencer
       ignores triggers until every channel is ready and during a run, and
       counts them.
     - Bench triggers in the clear's last cycle, in the cycle after it and
       during a run.
     - passed in test=trigger
   * - DR-8
     - Channel 2's capture clock stops mid-run, its count is never reached
       and ``seq_done`` never rises. Only a core reset ends the run, and it
       clears the other channels' results. A capture reset mid-run shifts
       later samples against their entries with no flag.
     - serious
     - ABORT ends the run in every channel, keeps the results and raises
       ``seq_done``. A capture reset during a run ends that channel's run
       with the incomplete flag.
     - Bench runs that stop one capture clock and abort, and that pulse one
       capture reset mid-run, checking the other channels and the flags.
     - passed in test=abort
   * - DR-9
     - With ``scan_en`` held at 1, OpenSTA passes no edge through an ASAP7
       clock gate, so the flow leaves the 1,024 FIFO entry flops unclocked in
       shift. A chain hop from a first-branch register to a late entry misses
       hold at FF by about 70 ps at sign-off.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes
       hold it by case analysis.
     - Sign-off hold in the shift mode at FF on the routed partition.
     - passed on the routed partition: shift-mode hold at FF +6.7 ps, a
       scan hop into a fail-log slot (``channel-clean``), and on the routed
       top, whose hold in every mode and corner was +2.3 ps or more
       (``top-clean``)
   * - DR-10
     - BUFx12 is 41.6 ps at SS and 21.9 ps at FF, and the SRAMs' views are
       218 ps at every corner. A 100 ps early offset sized at SS is about
       53 ps at FF, 47 ps off target. Sized at FF it is 190 ps at SS, over
       the 150 ps limit.
     - serious
     - Each schedule row has its own SS and FF target, and routed arrivals
       are checked against both. Macro hold is judged with the FF value.
     - Schedule script on the routed database at SS and FF, seen to fail
       once on a wrong target.
     - passed on the routed partition: every row within 8 ps of its SS and
       FF targets (``rclk`` -72.9/-43.0 ps, capture store -53.5/-29.5 ps,
       capture registers -92.9/-60.9 ps worst sinks), run ``channel-clean``;
       the schedule check failed on an FF target copied from SS
   * - DR-11
     - Partitions repeat every 106 um and each fakeram_256x128 is 84 um tall,
       so stores centred on their partitions leave 22 um channels, over the
       10 um limit.
     - moderate
     - The stores are stacked 10 um apart and centred on the partition
       column. Each channel's bus stays under about 40 um.
     - Floorplan check of the channel widths on the placed top.
     - passed on the placed top: widest store gap 9.98 um
   * - DR-12
     - Swapping about 3,500 flops to SDFHx1 adds about 255 um2 (2.7 points
       on a 9,400 um2 core), and 8% to 24% growth from the tree, repair and
       hold buffers ends the partition near 62% to 67%.
     - moderate
     - Utilization is defined on the routed database. The core is sized from
       the scan-swapped area with a growth allowance, and the top outline is
       derived from the partition.
     - Utilization script on the routed partition, and the CI floorplan check
       on the placed one.
     - passed on the routed partition: 55.69% against 56% (run
       ``channel-clean``)
   * - DR-13
     - M6 and M8 are both horizontal. With a 4.32 um M6 pitch and partitions
       every 106 um, each copy's strap phase moves by 2.32 um, so an M8 grid
       aligned to one partition misses the others' pins.
     - moderate
     - Sparse M7 straps over the partition column cross every M6 pin. The
       partition pitch is a whole number of M6 strap pitches.
     - Sign-off grid and ir at the top, and a count of grid connections on
       each partition instance.
     - passed: the grid-joins check finds every M6 strap of each partition
       joined to M7 (22 VDD and 23 VSS straps) on the routed top, and fails
       when one strap's vias are taken out. With M7 every 2.56 um per rail
       over the partitions, M8 on the partition's M6 pin pairs and M9 every
       8.64 um, sign-off's ir check passes at both levels: the partition
       0.84% (VDD) and 0.71% (VSS) fed only at those joins (run
       ``channel-1.3b``), the top 0.84% (VDD) and 0.78% (VSS) against 2% (run
       ``top-1.3b``)
   * - SR-1
     - Words captured before the trigger wait in the FIFO, and the run
       starts on them, so its first samples are from before the trigger.
     - serious
     - The core side discards words between runs. Sample 0 is the first word
       visible after the start, within the bounds given in the interface
       specification.
     - Bench run with capture traffic before and across the trigger,
       checking sample 0 in the capture store readout against those bounds.
     - passed in test=workload (second run from a streaming start)
   * - SR-2
     - A capture clock stops mid-run, and the host sends a STORE and then
       ABORT. The upload stream waits for the run to end before taking the
       STORE, so the ABORT behind it never arrives.
     - serious
     - While a run is active every command but ABORT is accepted, discarded
       and counted, so the upload stream never waits for the run to end.
     - Bench run that stops a capture clock, sends a STORE and a READOUT and
       then ABORT, checking ``seq_done`` and DROPPED_COMMANDS.
     - passed in test=abort (STORE during a run, then ABORT)
   * - SR-3
     - A capture reset is applied while the capture clock is stopped. A reset
       that acts only on clock edges does nothing, and the capture side
       resumes with stale pointers when the clock restarts.
     - serious
     - ``dcu_reset_sync`` asserts at the pin's fall and releases after two
       clock cycles with the pin high. The core side sees the capture side
       in reset, keeps the FIFO empty and reports not ready.
     - Bench capture reset at its minimum length with the clock stopped,
       checking STATUS, ready and the first word after the restart. Four-state
       reset simulation.
     - passed in test=resets (capture reset with a stopped clock)
   * - SR-4
     - ARM follows a READOUT while the download stream is stalled. The clear
       zeroes histogram words that the readout has not yet sent.
     - serious
     - A READOUT or an ARM waits until every earlier readout has left the
       download stream.
     - Bench READOUT with ``host_dn_ready`` held low, followed by ARM,
       checking the readout against the model.
     - passed in test=readout (host_dn_ready low for 1 us)
   * - SR-5
     - The partition was checked to 1% fed over the whole of its M6 pins, and
       the top to 2% without the partitions' current. At the top the M6 pins
       are fed only where M7 crosses them, so neither check counted the
       partitions' current in the top grid or the M6 drop between crossings.
     - moderate
     - The top's analysis takes each partition's current from the
       partition's run. The partition's analysis feeds its M6 pins only
       at the points where the top's M7 straps cross them.
     - Sign-off ir at both levels with those feed points.
     - passed: sign-off ir at both levels with those feed points (runs
       ``channel-1.3b`` and ``top-1.3b``)
   * - SR-6
     - No bound was set on when a reply arrives, and a node with its core side
       in reset did not answer. A request sent while a reply was still on
       the ring could meet it at a node, and the ring has no flow control.
     - serious
     - One request is outstanding at a time, and the next is sent after the
       reply has left ``ring_out``. Every addressed node replies within 12
       ring cycles, with an error reply when its core side is in reset.
     - Bench ring accesses to every node at the earliest allowed time, and
       during a core reset, checking each reply and its latency.
     - passed in test=ring; with core_clk stopped inside an access, an access answered with the error bit can still be carried out (interface, Register ring)
