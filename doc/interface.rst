Brescian-DCU interface
======================

This document defines everything that can be seen at the ports and registers of
``dcu_top`` and of the channel partition ``dcu_channel``. A testbench or a
reference model can be written from it alone. All multi-bit fields are
little-endian (bit 0 is the least significant), and "cycle" means a core_clk
cycle unless another clock is named.

Top-level ports
---------------

All ports except the clocks and resets are sampled or launched on the rising
edge of the clock in the last column.

=====================  =========  ======  ==========  =====================================
Port                   Direction  Width   Clock       Function
=====================  =========  ======  ==========  =====================================
core_clk               in         1                   core clock, 1.125 GHz
core_rst_n             in         1                   core reset, active low
cap_clk0..3            in         1                   forwarded capture clock of channel N
cap_rst_n0..3          in         1                   capture reset of channel N, active low
cap_valid0..3          in         1       cap_clkN    capture word valid
cap_data0..3           in         64      cap_clkN    capture word, eight 8-bit samples
host_up_valid          in         1       core_clk    upload word valid
host_up_data           in         64      core_clk    upload word
host_up_ready          out        1       core_clk    upload word accepted when high
host_dn_valid          out        1       core_clk    download word valid
host_dn_data           out        64      core_clk    download word
host_dn_ready          in         1       core_clk    download word taken when high
seq_trigger            in         1       core_clk    run trigger (rising edge)
seq_done               out        1       core_clk    run finished
seq_fail               out        1       core_clk    finished run had a failure
ring_clk               in         1                   register ring clock, 100 MHz
ring_rst_n             in         1                   ring reset, active low
ring_in_valid          in         1       ring_clk    ring flit valid
ring_in_data           in         16      ring_clk    ring flit
ring_out_valid         out        1       ring_clk    ring flit valid
ring_out_data          out        16      ring_clk    ring flit
scan_en                in         1                   scan shift enable, 0 in functional use
scan_in                in         7                   scan chain inputs
scan_out               out        7                   scan chain outputs
=====================  =========  ======  ==========  =====================================

A stream word moves in a cycle in which both valid and ready are high. A
sender keeps valid and the word unchanged until the word moves. Both streams
may stall in any cycle.

The scan chains are stitched after synthesis. In the RTL the partitions'
chains are joined in order from ``scan_in`` to ``scan_out``, and the top's
own flops are stitched in after the last partition. ``scan_en`` must be held
at 0 except during a scan test.
Chains 0 and 1 are on core_clk, chains 2 to 5 on cap_clk0 to cap_clk3 and
chain 6 on ring_clk.

Capture samples
---------------

A capture word is accepted at a rising edge of ``cap_clkN`` at which
``cap_validN`` is high. Sample k of the word (k = 0 to 7) is
``cap_dataN[8k+7:8k]``, and sample 0 is the earliest in time. Words reach the
core side through a crossing FIFO of FIFO_DEPTH words (a parameter of the
partition, 8 to 24, whose value is given in the specification).

A word is dropped, and never seen by the core side, when it is accepted while
the channel's capture side or core side is in reset, or while the FIFO is full.
A drop because the FIFO is full sets the channel's overflow flag. The core side
removes words from the FIFO at up to one word per cycle while no run is active
in the channel, and discards them. The FIFO therefore never fills between runs
while the core clock runs at its nominal frequency.

Expected entries
----------------

The expected store holds 2,048 entries of 16 bits for each channel. Entry e of
channel c is written by the upload stream as part of store word e / 8 (bits
16(e mod 8)+15 to 16(e mod 8)). An entry has the fields below.

=======  ======  ====================================================
Bits     Name    Meaning
=======  ======  ====================================================
15:8     code    expected sample code
7:4      low     allowed distance below the code
3:0      high    allowed distance above the code
=======  ======  ====================================================

A sample s passes against entry (code, low, high) when s + low >= code and
s <= code + high, both sums taken in 9 bits. The band is therefore clipped at
0 and 255 and never wraps. Otherwise the sample fails.

Run behaviour
-------------

A run is prepared by an ARM command, started by ``seq_trigger`` and ends in
each channel when the channel has compared its programmed number of samples
(register SAMPLE_COUNT), on an ABORT command, or on a capture reset.

Sample i of a run (i = 0, 1, ...) in channel c is compared against entry
i mod L of channel c, where L is the channel's pattern length (register
PATTERN_LENGTH_c of the top). Both SAMPLE_COUNT and PATTERN_LENGTH are taken at
the start of the run, so writes during a run act on the next one. A write whose
reply has begun to leave its node before the trigger is sampled is used by that
run. One whose last flit the node samples after the trigger is not. In between,
either value may be used.

Every compared sample of lane i mod 4 increments bin s of that lane's
histogram. Readout returns the sum of the four lanes' copies of each bin. A lane
bin saturates at 2^32 - 1, and a sum cannot exceed 2^32 - 1 because a run has
fewer than 2^32 samples.

The fail count is the number of failing samples of the run, saturating at
2^32 - 1. The fail log keeps the first 16 failing samples of the run in sample
order, each with its sample index, the sample and the entry it was compared
against. The capture store keeps the words of samples 0 to 2,047 as they were
captured, including any samples of the last word beyond SAMPLE_COUNT. Words
beyond the last word of the run keep their earlier contents.

Two performance counters are kept for each channel. SAMPLES_COMPARED counts
the samples compared in the run. COMPARE_CYCLES counts the cycles from the
cycle of the run's first compare to that of its last compare, inclusive, and
is 0 when no sample was compared. Their ratio is the channel's sustained
throughput, which is four samples per cycle when the capture side keeps up.

Start of a run
~~~~~~~~~~~~~~

Let t be the core_clk edge at which ``seq_trigger`` is first sampled high
after having been sampled low. If the trigger is accepted (see Sequencer), the
run starts in every channel at edge t + 3. Sample 0 is the first word that
becomes visible to the core side after the start. As a consequence:

- every word accepted at a capture edge after the start is compared, in
  order and without gaps, until the run ends;
- no word accepted more than two cap_clk periods plus three core_clk periods
  before the start is compared;
- a word accepted between these two bounds may be either discarded or sample
  0, and the capture store readout shows which.

End of a run
~~~~~~~~~~~~

A channel ends its run when the last of SAMPLE_COUNT samples has been compared.
A SAMPLE_COUNT of 0 ends the run at once with no samples. Samples of the last
word beyond the count are not compared, and later words are discarded. With
the capture clock running and core_clk at its nominal frequency, ``seq_done``
rises within one capture period plus 14 core cycles after the capture edge
that accepts the last word that SAMPLE_COUNT needs, in the channel that
accepts it last.

An ABORT command ends the run in every channel. It reaches the channels at the
second edge after it moves. A word that a channel has taken for the run up to
that edge is compared, and no later word is. A channel takes a word at the
edge at which it raises ``exp_req`` for it. The results of the compared samples
are kept, and SAMPLES_COMPARED says how many samples they cover.

When a capture clock stops, the word accepted at its last edge before the stop
stays in the capture path until the clock runs again, so an ABORT after a
stopped clock may leave that word uncompared. A clock that stops and runs again
within one run loses no word. When the clock runs again outside the run in
which the held word was accepted, between runs or in any later run, the word
is discarded.

A capture reset of a channel during its run ends that channel's run and sets
its incomplete flag. The channel's results are then not defined beyond their
counters being readable. The other channels go on. A FIFO overflow during a
run also sets the incomplete flag, but the run goes on.

A channel reports done only when every result of its run (histograms, fail
log, capture store, counters) is in place, so a readout commanded after
``seq_done`` rises sees them all.

Sequencer
---------

The sequencer has the states below.

=========  =====  ===============================================================
State      Code   Meaning
=========  =====  ===============================================================
IDLE       0      after core reset; no run is prepared
ARMING     1      ARM issued, the channels are clearing their results
READY      2      every channel has cleared and its capture side is out of reset
RUNNING    3      a run is active in at least one channel
DONE       4      the run has ended in every channel
=========  =====  ===============================================================

An ARM command in IDLE, READY or DONE moves to ARMING and makes every channel
clear its histograms (128 cycles), fail log, fail count, performance counters
and flags. The capture store is not cleared. ARMING moves to READY once every
channel is ready. With every capture side out of reset, that is 131 cycles
after the ARM is carried out. While a channel's capture side is in reset, that
channel is not ready, so the sequencer stays in ARMING or leaves READY for
ARMING until it is ready again.

``seq_trigger`` is sampled during core reset too, so a level held high
through the reset is not a trigger: it must be sampled low first. A trigger
(defined in Start of a run) starts a run only when the sequencer is
in READY, no upload command is in progress (a STORE whose data words have
not all arrived, or a command waiting for the download) and the download is
idle. The download is idle from the edge at which the last word of the last
readout moves. Every other trigger is ignored and counted in IGNORED_TRIGGERS.
An accepted trigger moves to RUNNING. RUNNING moves to DONE when every channel
has ended its run.

Against a trigger first sampled at edge t, a command that moves at edge t or
earlier is taken before the trigger is judged (a STORE, READOUT or ARM of
which a word moves at t is then still in progress, and the trigger is
ignored), and one that moves after t meets RUNNING when the trigger is
accepted. A command that moves
before the edge at which ``seq_done`` rises meets RUNNING, and one that moves at
that edge or later meets DONE. Both rules include ABORT.

``seq_done`` is high in DONE and low in every other state. ``seq_fail`` is high
in DONE when any channel's fail count is not zero or its incomplete flag is
set, and low otherwise. Both fall within two cycles after an ARM command is
carried out, which is after every earlier readout has been sent. An ARM in
ARMING restarts the clear.

Upload stream
-------------

The upload stream carries commands. The first word of each command holds its
opcode in bits 63:56. Fields not listed are ignored.

=========  ======  =======================================================================
Command    Opcode  Fields and data words
=========  ======  =======================================================================
STORE      0x01    channel in 49:48, word count minus 1 (N-1) in 15:8, first store word
                   address in 7:0; followed by 2N data words, for each store word first
                   bits 63:0 (entries 0 to 3), then bits 127:64 (entries 4 to 7). The
                   address wraps from 255 to 0.
READOUT    0x02    channel in 49:48, kind in 41:40 (see Download stream)
ARM        0x03    none
ABORT      0x04    none
=========  ======  =======================================================================

Commands are carried out in the order received, with these rules.

- While the sequencer is in RUNNING, every command except ABORT is accepted
  and discarded, including all data words of a STORE, and counted in
  DROPPED_COMMANDS. Whether a STORE is discarded is decided at its first word.
  The upload stream therefore never waits for the end of a run.
- A word with any other opcode is discarded and counted in DROPPED_COMMANDS,
  in any state.
- A READOUT or ARM that waits for no earlier readout is carried out at the
  first edge after it moves. Otherwise it is carried out only after every
  earlier readout has been sent completely on the download stream, within
  three cycles after the last word of the earlier readouts has moved. A word
  of any kind that arrives while a READOUT or ARM waits is held behind it, and
  with two words held ``host_up_ready`` is low. A command behind a held command
  is carried out after it, in order. Arming therefore never clears results
  that an earlier readout still has to send. (``host_up_ready`` cannot depend
  on the word presented in the same cycle, since the port budgets leave no
  time for that path, so the words are held instead.)
- A discarded STORE counts once in DROPPED_COMMANDS, and its data words are
  not counted.
- ABORT in RUNNING ends the run in every channel. In any other state it has
  no effect and is not counted.
- ``host_up_ready`` falls at the first core_clk edge after ``core_rst_n`` falls
  (at power-up too), and a word that moves at that edge is lost. It rises at
  the third core_clk edge with ``core_rst_n`` high. Otherwise it is high except
  in the waits above.

Download stream
---------------

Each READOUT sends one header word and then its data words, with no other
words between them. Readouts leave in the order they were commanded. The
header is the command word with bits 15:0 set to the number of data words and
all other bits outside 63:56, 49:48 and 41:40 set to 0. It is valid from the
edge at which its READOUT is carried out. While ``host_dn_ready`` is high, the
first data word is valid within nine cycles after that edge, and each further
word moves within two cycles after the one before it.

=====  ===========  =====  ===================================================================
Kind   Contents     Words  Data word w
=====  ===========  =====  ===================================================================
0      histogram    128    bits 31:0 the sum of bin 2w over the four lanes, bits 63:32 of bin
                           2w+1
1      capture      256    capture word w of the last run (samples 8w to 8w+7)
2      fail log     16     entry w: bit 63 valid, bits 55:24 sample index, 23:16 sample,
                           15:0 expected entry; an entry past the fail count is all zero
3      counters     4      FAIL_COUNT, SAMPLES_COMPARED, COMPARE_CYCLES and the channel's
                           STATUS, each in bits 31:0 with bits 63:32 zero
=====  ===========  =====  ===================================================================

A readout of a channel that is clearing sends its header at once, and its data
words follow when the clear has ended.

Register ring
-------------

The ring connects the host to five nodes in a loop: the top's node (hop 0),
then channels 0 to 3 (hops 1 to 4). Each node delays the flits it passes on by
one ring_clk cycle, so a frame passes ``dcu_top`` from ``ring_in`` to
``ring_out`` in five ring_clk cycles. Everything moves in frames of three
flits on consecutive ring_clk cycles with valid high: a header, then data bits
15:0, then data bits 31:16.

=======  ===================================================================
Bits     Header field
=======  ===================================================================
15:14    type: 1 read request, 2 write request, 3 reply (0 is never sent)
13:11    hop count
10       error (replies only; 0 in requests)
9:6      0
5:0      register address
=======  ===================================================================

A node that receives a request with hop count 0 takes it off the ring, carries
it out and sends a reply frame with hop count 0 and the request's address. A
read reply carries the register's value, a write reply carries zero data. The
error bit is set, the data is zero and the access is not carried out when the
address is not a register of that node, or when its core side has not taken
the request by the sixth ring_clk edge after the edge that samples the
request's last flit (it is in reset, its clock is stopped or slow, or a core
reset overlapped the access). The node then withdraws the request. A core side
that took it before, with core_clk at 100 MHz or more, still carries it out
and acknowledges it, and the reply is then sent without the error bit.

A request whose last flit the node samples while its core side is in reset is
refused: the reply has the error bit and the access is not carried out, even
when the reset ends before the deadline. Each node samples the flit one
ring_clk cycle after the node before it, so the same reset can meet a request
at one node and miss it at the next. A core reset that begins after the core
side has taken a request clears the registers; the reply may then have the
error bit or not.

An access answered with the error bit is not carried out while core_clk runs
at 100 MHz or more, or stays stopped. If core_clk stops within the three core
cycles after the core side has sampled a request, and stays stopped past the
withdrawal, the access is carried out within three edges of the clock running
again, although its reply had the error bit. It uses the address and data
that the node holds at that moment, which belong to a later request to the
same node if one has arrived, and the outcome of that later access is then
undefined. A core reset applied before core_clk runs again discards the
pending access.

A write to a read-only register is
ignored and answered without the error bit. Bits 10:6 of a request are
ignored, and frames of type 0 and 3 pass every node unchanged. A node that receives
a request with a non-zero hop count passes it on with the hop count reduced by
one. Replies pass every node unchanged.

Only one request may be outstanding on the ring. The host sends the next
request only after the reply to the previous one has left ``ring_out``. The
first flit of a reply leaves its node at or before the 12th ring_clk edge
after the edge that samples the request's last flit. A request with hop
count 5 to 7 passes all nodes and comes back at ``ring_out`` as a request with
its hop count reduced by 5, and no reply follows.

Frames that are on the ring while ``ring_rst_n`` is low are lost. A ring reset
during an access may or may not leave the access carried out, and its reply is
lost. The ring side leaves reset two ring_clk cycles after ``ring_rst_n``
rises (see Resets); a frame whose first flit arrives before then may be lost
or read from the wrong flit, and the first request that arrives after it is
served normally.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  ===========  =====================================================
Address  Name                Access  Reset        Contents
=======  ==================  ======  ===========  =====================================================
0x00     ID                  RO      0x44435501   block identifier
0x01     STATUS              RO      0            bits 2:0 sequencer state, 3 seq_done, 4 seq_fail
0x02     IGNORED_TRIGGERS    RO      0            ignored triggers since core reset, wraps at 2^32
0x03     DROPPED_COMMANDS    RO      0            discarded commands since core reset, wraps at 2^32
0x04-07  PATTERN_LENGTH_0-3  RW      0x800        bits 11:0 pattern length of channel 0 to 3 in
                                                  entries; bits 2:0 and 31:12 read as 0; 0 and
                                                  values above 0x800 mean 2,048
=======  ==================  ======  ===========  =====================================================

Channel registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  ======  ==========  =========================================================
Address  Name              Access  Reset       Contents
=======  ================  ======  ==========  =========================================================
0x00     ID                RO      0x44435502  channel identifier
0x01     STATUS            RO      0           bits 2:0 channel state, 3 ready, 4 fail count not zero,
                                               5 incomplete, 6 overflow, 7 capture side in reset
0x02     SAMPLE_COUNT      RW      0           samples to compare in a run
0x03     FAIL_COUNT        RO      0           failing samples of the run
0x04     SAMPLES_COMPARED  RO      0           samples compared in the run
0x05     COMPARE_CYCLES    RO      0           cycles from the first to the last compare of the run
=======  ================  ======  ==========  =========================================================

Channel states are IDLE (0), CLEAR (1), ARMED (2), RUN (3) and DONE (4). The
channel is ready in ARMED while its capture side is out of reset. The flags
(fail, incomplete, overflow), the counters and the fail log are cleared by an
ARM and by core reset. Bit 7 is the capture side's reset as seen by the core
side. It rises within three cycles after ``cap_rst_nN`` falls and falls within
three cycles after the capture side leaves reset (see Resets).

Registers not listed read as an error reply. A register read during a run
returns its value at the time of the access, and the order against the run's
own updates is free.

Resets
------

Each domain has its own reset pin. A reset is applied by holding the pin low
for at least the minimum length below, with every clock running or stopped.
The pins may be applied and released in any order and at any time.

==============  ==========  ============================================================
Pin             Minimum     What it clears
==============  ==========  ============================================================
core_rst_n      20 ns       core side of the top and of every channel: sequencer, upload,
                            download, registers, counters, flags; it also holds the capture
                            side of every channel in reset, as cap_rst_nN does
cap_rst_nN      20 ns       capture side of channel N (port registers and FIFO write side)
ring_rst_n      40 ns       ring side of every node (flits and the ring half of each
                            register access)
==============  ==========  ============================================================

20 ns is five periods of the slowest capture clock (250 MHz) and 40 ns four
periods of ring_clk, with core_clk running at its nominal frequency. A reset is
latched in its domain as soon as the pin falls. The core and ring sides leave
reset at the second edge of their clock with the pin high. The capture side is
held in reset while its channel's core side is in reset, and it leaves reset
only once the core side has seen the reset. With core_clk running at its
nominal frequency, that is at its fifth cap_clk edge with the pin high, and
after a core reset at its fifth cap_clk edge after the core side has left
reset. A capture reset applied while ``cap_clkN`` is stopped is therefore
latched at once, and the capture registers are cleared when the clock runs
again. Until then the channel's core side sees its capture side in reset,
keeps the FIFO empty and does not report ready.

A core or capture reset applied while core_clk is stopped is latched at once
too, and every capture side that it reaches stays in reset until core_clk runs
again and the core side has seen the reset. The one exception is a capture
reset that begins while the core side still holds the FIFO empty for an
earlier one, which can end with core_clk stopped, since the FIFO is then
empty already. A core reset takes effect on the core side at the first
core_clk edge. After core_clk runs again, a channel may
show its capture side in reset (STATUS bit 7) and not be ready for up to
32 ns, with its capture clock at 250 MHz or faster.

During and after each reset alone:

- core reset: ``host_up_ready``, ``host_dn_valid``, ``seq_done`` and
  ``seq_fail`` are low, commands and triggers are not taken, capture words are
  dropped, and ring requests get error replies. The expected store keeps its
  contents. The histograms are undefined until the next ARM clears them, and a
  capture store word reads as undefined until a run writes it. The first
  upload word can be accepted in the first cycle after ``host_up_ready``
  rises.
- capture reset of channel N: words on channel N are dropped, the channel's
  FIFO is emptied, the channel is not ready, and a run in the channel ends
  with the incomplete flag. The other channels and the top go on. The first
  word accepted after the reset ends is the first that can reach the FIFO.
- ring reset: flits in flight are lost and the register contents are kept.
  The first request that arrives after the ring side has left reset is
  served.

Partition ports
---------------

``dcu_channel`` has the ports below. Its clocks, resets, capture and ring ports
are the top's, joined channel by channel (the ring is chained through the
channels in order). Every output is driven by a register, and every input but
``rdo_ready`` goes first to a register.

=====================  =========  ======  ================================================================
Port                   Direction  Width   Function
=====================  =========  ======  ================================================================
cap_clk, cap_rst_n     in         1       capture clock and reset of this channel
cap_valid, cap_data    in         1, 64   capture port
core_clk, core_rst_n   in         1       core clock and reset
exp_req                out        1       request for the next 8-entry group, at most one every two cycles
exp_valid              in         1       high in the cycle that carries entries 0 to 3 of a group
exp_data               in         64      entries 0 to 3 of the group, then entries 4 to 7 in the next cycle
ctl_arm                in         1       one-cycle pulse: clear the results and arm
ctl_start              in         1       one-cycle pulse: start the run
ctl_abort              in         1       one-cycle pulse: end the run
sts_ready              out        1       armed, cleared and capture side out of reset
sts_done               out        1       the run has ended and every result is in place
sts_fail               out        1       fail count not zero, or incomplete
rdo_cmd_valid          in         1       readout command valid
rdo_cmd_kind           in         2       readout kind (see Download stream)
rdo_cmd_ready          out        1       readout command taken when high
rdo_valid              out        1       readout data valid
rdo_data               out        64      readout data word
rdo_last               out        1       last data word of the readout
rdo_ready              in         1       readout data taken when high
ring_clk, ring_rst_n   in         1       ring clock and reset
ring_in_valid/data     in         1, 16   ring input
ring_out_valid/data    out        1, 16   ring output
scan_en                in         1       scan shift enable
scan_in, scan_out      in, out    4       chains 0 and 1 on core_clk, 2 on cap_clk, 3 on ring_clk
=====================  =========  ======  ================================================================

The top answers ``exp_req`` with fixed latency. If the channel's request
register sets ``exp_req`` at edge r, the top's request register takes it at
edge r + 1, the store is read at edge r + 2, the store's
output register takes the word at edge r + 3, and the channel's input register
takes entries 0 to 3 at edge r + 4 and entries 4 to 7 at edge r + 5. The store
word pointer of the channel starts at 0 with each run and wraps after
PATTERN_LENGTH / 8 words.

``rdo_cmd_ready`` is high for one cycle at a time, and a command waits while
the channel is clearing or in a run. ``rdo_valid``, ``rdo_data`` and
``rdo_last`` keep the stream rule of the top's streams. ``sts_ready`` and
``sts_done`` fall at the second core_clk edge after ``ctl_arm``, and
``sts_fail`` at the third or fourth. ``sts_ready`` falls at the second
core_clk edge after ``ctl_start``. Words after the last one that a run needs,
or after an abort, are discarded at up to one per cycle.

``ctl_start`` and ``ctl_abort`` reach all four channels in the same cycle. A
run starts at the edge after the one that samples ``ctl_start``, and the
bounds of Start of a run count from that edge. ``ctl_arm`` is sent only
outside a run, when no readout command waits and the last word of every
readout has been taken, and ``ctl_start`` only when every channel reports
ready.
