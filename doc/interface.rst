Mesa-BPD interface
==================

Mesa-BPD takes a valid-only sample stream from the front end and gives a
valid/ready report stream to the demodulator. Configuration travels in band:
tagged words on the sample stream carry packets, and their responses return on
the report stream. Every port is sampled or driven by a register on the rising
edge of ``clk_core``, except the station time inputs.

Ports
-----

============  ====  =====  ===========  ==========================================================
Port          Dir   Width  Clock        Use
============  ====  =====  ===========  ==========================================================
clk_core      in    1                   core clock, 136 MHz (7.35 ns)
rst_core_n    in    1      async        core reset, active low
clk_tref      in    1                   station time reference, 10 MHz, asynchronous to clk_core
rst_tref_n    in    1      async        station time reset, active low
in_i0         in    12     clk_core     channel 0 I, or packet bits 47:36
in_q0         in    12     clk_core     channel 0 Q, or packet bits 35:24
in_i1         in    12     clk_core     channel 1 I, or packet bits 23:12
in_q1         in    12     clk_core     channel 1 Q, or packet bits 11:0
in_tag        in    1      clk_core     the word is a configuration packet
in_valid      in    1      clk_core     a word is present this cycle
rpt_data      out   64     clk_core     report or response
rpt_valid     out   1      clk_core     ``rpt_data`` holds a word
rpt_ready     in    1      clk_core     the demodulator takes the word this cycle
scan_en       in    1      clk_core     scan shift enable
scan_mode     in    1      static       scan test mode, bypasses the reset synchronizers
scan_in       in    8      clk_core     scan chain inputs (chain 7 on clk_tref)
scan_out      out   8      clk_core     scan chain outputs
============  ====  =====  ===========  ==========================================================

Samples are 12-bit two's complement. In functional operation ``scan_en`` and
``scan_mode`` are low and ``scan_out`` has no meaning.

Sample stream
-------------

A word is taken on every rising edge of ``clk_core`` with ``in_valid`` high.
There is no backpressure. With ``in_tag`` low the word is one sample of both
channels. The stream's nominal rate is one sample every 34 cycles (4.0 Msps).
Samples may come back to back, and the eight-entry write FIFO absorbs up to
eight samples while a block load holds the ring. A sample that finds the FIFO
full is dropped and sets ``overrun``. Over the long term the stream must not
carry more than 128 samples per 4,352 cycles (8,704 with ``LANES`` = 1), or
blocks are skipped (see ``block_skipped``).

Configuration packets
---------------------

With ``in_tag`` high the word is a 48-bit packet, ``{in_i0, in_q0, in_i1, in_q1}``.
Packets may arrive in any cycle, back to back too, and never enter the ring.
One rule applies to 0x4 packets: two 0x4 packets for bins of one pilot SRAM
(equal bits 7:6 of the bin) must not be taken on consecutive edges. Within
this rule no pilot write lengthens a block with two lanes (see Pilot writes
during a block). An ordinary load, a 0x3 and a 0x4 packet for each bin,
keeps it, and so do 0x4 packets for different SRAMs back to back.

==============  ==========  ==========  ===============================================
Opcode (47:44)  Bits 39:32  Bits 31:0   Action
==============  ==========  ==========  ===============================================
0x1             address     data        write register
0x2             address     ignored     read register: one response is queued
0x3             ignored     top bin     stage the top pilot's bin value {I, Q}
0x4             bin         bottom bin  write bin ``{bottom, staged top}`` of both pilots
others                                  ignored
==============  ==========  ==========  ===============================================

Bits 43:40 are ignored. A pilot bin value is ``{I[15:0], Q[15:0]}`` of the
conjugate spectrum, Q15, bin 0 to 255 in natural frequency order. Each 0x4
packet writes one 64-bit word of the pilot memory, normally at the second edge
after it is taken (see Pilot writes during a block). The staged top value is
kept until the next 0x3 packet and survives any number of 0x4 packets. A core
reset clears it to 0, while pilot memory keeps its contents through a core
reset.

Registers
---------

=======  =================  ======  ===========  ===============================================================
Address  Name               Access  Reset        Contents
=======  =================  ======  ===========  ===============================================================
0x00     ``id``             R       0x4D425044   block identifier
0x01     ``control``        RW      0            bit 0 ``detect_enable``
0x02     ``threshold``      RW      0x0800       bits 14:0, per-channel metric threshold: a lag is above when a
                                                 channel metric is at least this value
0x03     ``fraction``       RW      0x80         bits 7:0, peak fraction in 1/256 (0x80 is one half): the pick is
                                                 the earliest above lag whose pilot metric is at least
                                                 floor(peak x fraction / 256)
0x04     ``window``         RW      48           bits 6:0, pairing window in samples, at most 64: a write whose
                                                 bits 6:0 exceed 64 sets 64
0x05     ``echo_gap``       RW      8            bits 3:0, lags below threshold that a window bridges
0x10     ``status``         R/W1C   0            sticky flags, see below; writing 1 clears a flag
0x11     ``block_cycles``   R/W     0            bits 15:0, longest block since reset; any write clears it. A block
                                                 takes 4,097 cycles (7,681 with ``LANES`` = 1), plus one for each
                                                 read that waits for a pilot write
0x12     ``block_count``    R       0            blocks completed
0x13     ``report_count``   R       0            detection reports queued
0x14     ``station_time``   R       0            station time now (bits 31:0)
=======  =================  ======  ===========  ===============================================================

A write to an unnamed or read-only address does nothing. A read of an unnamed
address returns 0. Unused bits read 0. A write taken at edge q changes its
register at edge q + 1, so a read taken at edge q + 1 or later returns the new
value. ``threshold``, ``fraction``, ``window``, ``echo_gap`` and
``detect_enable`` are sampled when a block's peak pass starts. With the edges
numbered as in Pilot writes during a block, a write taken at edge 3,841 of a
block or earlier (7,426 with ``LANES`` = 1, one edge later for each read that
waits for a pilot write) acts on that block's peak pass, and a later one from
the next block on. Disabling detection drops every open window and held peak.

========  ==================  ===================================================================
Bit       Name                Set when
========  ==================  ===================================================================
0         ``overrun``         a sample found the write FIFO full and was dropped
1         ``report_dropped``  a report or response found the output FIFO full and was dropped
2         ``block_skipped``   a ready block was dropped because another became ready first
3         ``time_invalid``    (not sticky) the station time is not valid now
4         ``pilot_mixed``     a 0x4 packet wrote the pilot memory between a block's first and last
                              pilot read
========  ==================  ===================================================================

Pilot writes during a block
---------------------------

Number the rising edges of ``clk_core`` from the edge that takes the sample
completing a ring quarter, which makes a block ready (edge 0). A block reads
the pilot memory 512 times: 256 reads for channel 0, then 256 for channel 1.
Read n of each channel (n = 0 to 255) takes bin bitrev8(n), where bitrev8
reverses the eight bits of n. With the sequencer idle and the write FIFO empty
at edge 0, as at the nominal sample rate, channel 0 reads on the consecutive
edges 1,185 to 1,440 and channel 1 on the edges 2,512 to 2,767. With
``LANES`` = 1 each read takes two consecutive edges, channel 0 reads on the
edges 2,209 to 2,720 and channel 1 on the edges 4,816 to 5,327.

The pilot memory is four SRAMs, and bin b lies in SRAM b div 64, so
consecutive reads visit the four SRAMs in turn. A 0x4 packet taken at edge p
requests a write at edge p + 2. The write is done at that edge unless the
edge reads the same SRAM or a deferred write takes it. The write is then
deferred and done at edge p + 3. A read and a write of different SRAMs share
an edge, and at most one write is deferred at a time. A read waits one edge,
and every later read of the block with it, only when a deferred write takes
its SRAM. Each wait moves the rest of the block and its end one edge later.

Within the rule for 0x4 packets (see Configuration packets) a write is
deferred only behind a read of its SRAM, so a read can wait only when the
edge before it read the same SRAM. With two lanes consecutive reads never
share an SRAM, so no read waits and a block takes 4,097 cycles whatever the
packets. With ``LANES`` = 1 each bin is read on two consecutive edges, and a
write deferred behind the first read can make the second wait. That is at
most one wait for each of the block's 512 reads, so a block takes at most
8,193 cycles, within the 8,704 of a block period at 2.0 Msps.

A stream that breaks the rule can keep a deferred write on one SRAM at every
edge, and each read of that SRAM then waits until the packets pause. For
example, 0x4 packets for bin 0 on every edge from 1,183 to 2,768 that
carries no sample, at the nominal sample rate, take the block to 5,492
cycles (run 21a).

A block in progress may use old and new bins, and ``pilot_mixed`` is set when
it may have done so. A write done at edge w sets the flag when the same block
has a read before w and a read at w or later. So, for a block whose reads
fall at edges r(1) to r(512):

=====================================================  =================
Write done at edge w                                   ``pilot_mixed``
=====================================================  =================
w at or before r(1)                                    unchanged
after r(1), up to and including r(512)                 set
after r(512), or between blocks                        unchanged
=====================================================  =================

A request due at r(1) for a bin of SRAM 0 (bins 0 to 63) is deferred to
r(1) + 1 and sets the flag, and one due at r(512) for a bin of SRAM 3 (bins
192 to 255) is deferred to r(512) + 1 and leaves it unchanged. A block that
is skipped (``block_skipped``) never reads the pilot memory, and writes during
the time it would have taken follow the reads of the block that does run.
``detect_enable`` does not change the rule, since blocks run and read the
pilot memory with detection off.

``pilot_mixed`` is sticky and cleared by writing 1 to bit 4 of ``status``. A
clear that acts at the edge of a write that sets the flag leaves it set. A
status read taken at edge p + 2 or later returns the flag with the write of a
0x4 packet taken at edge p counted, or at edge p + 3 or later when that write
was deferred. A core reset clears the flag and ends the block in progress,
so a write after the reset is counted only against the first block that
starts after it.

Report stream
-------------

A word is transferred on a rising edge of ``clk_core`` with ``rpt_valid`` and
``rpt_ready`` both high. ``rpt_valid`` and ``rpt_data`` are driven by registers
and stay stable while ``rpt_ready`` is low. Words leave in the order in which
they were queued. The output FIFO holds eight words behind the output
register. A report or a response that finds it full is dropped and sets
``report_dropped``. The response to a read taken at edge P joins the output
FIFO at edge P + 2, and a word that leaves at that edge makes no room for it.
Detection keeps running while the stream is stalled.

Detection report (bit 63 set)

=======  ==============  ===================================================================
Bits     Field           Contents
=======  ==============  ===================================================================
63       type            1
62       time_valid      the station time below was valid when captured
61:55    lag             arrival lag: top pick, counted from the first sample of the quarter
                         whose time is given
54:47    delay           differential delay, bottom minus top position, two's complement
46:32    metric          pair metric (top plus bottom pilot metric) shifted right by 2
31:0     time            station time captured with that quarter's first sample
=======  ==============  ===================================================================

Response (bit 63 clear)

=======  ==============  ===================================================================
Bits     Field           Contents
=======  ==============  ===================================================================
63:40    zero            0
39:32    address         the register address of the read packet
31:0     value           the register's contents in the cycle the packet was taken
=======  ==============  ===================================================================

A block that runs while a waiting block is dropped (``block_skipped``) decides
its pair without waiting for the next block: its strongest pair is reported
at once, and it keeps no peak and no open window for the block that runs
next. No report pairs peaks from both sides of a skipped block.

A status read while the stream is stalled is answered with the status of the
cycle in which the packet was taken, queued behind the earlier words. A report
and a response that are ready in the same cycle are both queued, the report
first.

Station time
------------

``clk_tref`` drives a 32-bit counter that increments on every rising edge. Its
Gray code is synchronized into ``clk_core`` by two-flop synchronizers and
decoded. The time seen by the core lags ``clk_tref`` by two to four
``clk_core`` cycles, so a stamp is the count at the sample's arrival or one
less. Stamps are captured with the first sample of each ring quarter.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain.

``rst_core_n``
    Clears the core: ring index, quarter powers and times, the write FIFO, the
    sequencer, the peak and pairing state, the output FIFO and the registers
    (to their reset values, so ``detect_enable`` is 0). It also clears the
    core's copy of the station time to 0, so a time kept through a station
    time reset is lost, and ``time_invalid`` is set and stamps are marked
    invalid until the sixth rising edge of ``clk_core`` after ``rst_core_n``
    rises. Pilot memory and the clk_tref domain are not affected. A 0x4 packet
    taken at edge p is written whole if ``rst_core_n`` is still high at edge
    p + 1, and not at all if it fell before that edge. While the core is in
    reset ``rpt_valid``
    is low and no word on the sample stream is taken. After ``rst_core_n``
    rises, the first word taken is the one sampled at the third rising edge of
    ``clk_core`` (the two synchronizer edges, then one more). The first block
    starts after 256 new samples.

``rst_tref_n``
    Clears the station time counter. The core sees the reset through its own
    synchronizer, which asserts as soon as ``rst_tref_n`` falls. From then until
    four ``clk_core`` cycles after the synchronizer releases, the core keeps the
    last good station time, marks new stamps invalid (``time_valid`` 0) and
    shows ``time_invalid`` in ``status``. The last good time is the count
    taken at the first or second rising edge of ``clk_core`` after
    ``rst_tref_n`` falls, so ``station_time`` can still change at those edges
    while ``time_invalid`` already reads 1. A count captured while
    ``rst_tref_n`` is low is never taken as valid. After that the restarted
    count is used. ``time_invalid`` does not show a stopped ``clk_tref``: the
    time then keeps its last count, 0 after a station time reset, marked
    valid.

After either reset no port holds an unknown value, and no report can come
from an SRAM word that was never written: no block starts before 256 samples
are in the ring, and detection stays off until a packet sets
``detect_enable``.
