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
carry more than 128 samples per 4,352 cycles, or blocks are skipped (see
``block_skipped``).

Configuration packets
---------------------

With ``in_tag`` high the word is a 48-bit packet, ``{in_i0, in_q0, in_i1, in_q1}``.
Packets may arrive in any cycle, back to back too, and never enter the ring.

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
packet writes one 64-bit word of the pilot memory in the cycle after it is
taken. If that cycle meets a read of the pilot memory by the product phase,
the write is done and the read is repeated one cycle later. A block in
progress may therefore use old and new bins. The staged top value is kept
until the next 0x3 packet and survives any number of 0x4 packets. A core reset
clears it to 0, while pilot memory keeps its contents through a core reset.

Registers
---------

=======  =================  ======  ===========  ===============================================================
Address  Name               Access  Reset        Contents
=======  =================  ======  ===========  ===============================================================
0x00     ``id``             R       0x4D425044   block identifier
0x01     ``control``        RW      0            bit 0 ``detect_enable``
0x02     ``threshold``      RW      0x0800       bits 14:0, per-channel metric threshold
0x03     ``fraction``       RW      0x80         bits 7:0, peak fraction in 1/256 (0x80 is one half)
0x04     ``window``         RW      48           bits 6:0, pairing window in samples
0x05     ``echo_gap``       RW      8            bits 3:0, lags below threshold that a window bridges
0x10     ``status``         R/W1C   0            sticky flags, see below; writing 1 clears a flag
0x11     ``block_cycles``   R/W     0            bits 15:0, longest block since reset; any write clears it
0x12     ``block_count``    R       0            blocks completed
0x13     ``report_count``   R       0            detection reports queued
0x14     ``station_time``   R       0            station time now (bits 31:0)
=======  =================  ======  ===========  ===============================================================

A write to an unnamed or read-only address does nothing. A read of an unnamed
address returns 0. Unused bits read 0. A register write takes effect at the
next block's peak pass for ``threshold``, ``fraction``, ``window`` and
``echo_gap``, which are sampled when a peak pass starts. ``detect_enable`` is
also sampled then. Disabling detection drops every open window and held peak.

========  ==================  ===================================================================
Bit       Name                Set when
========  ==================  ===================================================================
0         ``overrun``         a sample found the write FIFO full and was dropped
1         ``report_dropped``  a report or response found the output FIFO full and was dropped
2         ``block_skipped``   a ready block was dropped because another became ready first
3         ``time_invalid``    (not sticky) the station time is not valid now
4         ``pilot_mixed``     a 0x4 packet wrote the pilot memory between a block's first and last
                              pilot read (stepping C; steppings A and B read 0)
========  ==================  ===================================================================

Pilot writes during a block
---------------------------

Stepping C sets ``pilot_mixed`` when a block may have correlated against a mix
of old and new pilot bins. Steppings A and B behave the same in every other
respect and read bit 4 of ``status`` as 0.

Number the rising edges of ``clk_core`` from the edge that takes the sample
completing a ring quarter, which makes a block ready (edge 0). A block reads
the pilot memory 512 times: 256 reads for channel 0, then 256 for channel 1.
With the sequencer idle and the write FIFO empty at edge 0, as at the nominal
sample rate, and with no write meeting a read, channel 0 reads on the
consecutive edges 1,185 to 1,440 and channel 1 on the edges 2,512 to 2,767.
A 0x4 packet taken at edge p writes the memory at edge p + 2, whether or not
the value changes the bin. A write at an edge where a read is due is done, and
that read and every later read of the block move one edge later. A read and a
write never share an edge.

The flag is set by a write at edge w when the same block has a read before w
and a read after w. So, for a block whose reads fall at edges r(1) to r(512):

=====================================================  =================
Write                                                  ``pilot_mixed``
=====================================================  =================
before r(1), or meeting the first read (w = 1,185)     unchanged
at r(1) + 1 (the first edge after the first read)      set
meeting any later read, the last one included          set
at r(512) + 1 or later, or between blocks              unchanged
=====================================================  =================

With no earlier write meeting a read, a write that meets the last read at
edge 2,767 moves that read to 2,768 and sets the flag. A block that is skipped (``block_skipped``) never reads the
pilot memory, and writes during the time it would have taken follow the reads
of the block that does run. ``detect_enable`` does not change the rule, since
blocks run and read the pilot memory with detection off.

``pilot_mixed`` is sticky and cleared by writing 1 to bit 4 of ``status``. A
status write taken at edge q clears at edge q + 1, so a clear packet taken at
edge p + 1, right behind a 0x4 packet taken at edge p, acts at the same edge as
that packet's write. If the write sets the flag, the
set wins and the flag stays 1. A status read taken at edge p + 2 or later
returns the flag with that write counted. A core reset clears the flag and
ends the block in progress, so a write after the reset is counted only
against the first block that starts after it.

Report stream
-------------

A word is transferred on a rising edge of ``clk_core`` with ``rpt_valid`` and
``rpt_ready`` both high. ``rpt_valid`` and ``rpt_data`` are driven by registers
and stay stable while ``rpt_ready`` is low. Words leave in the order in which
they were queued. The output FIFO holds eight words behind the output
register. A report or a response that finds it full is dropped and sets
``report_dropped``. Detection keeps running while the stream is stalled.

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
    (to their reset values, so ``detect_enable`` is 0). Pilot memory and the
    clk_tref domain are not affected. While the core is in reset ``rpt_valid``
    is low and no word on the sample stream is taken. After ``rst_core_n``
    rises, the first word taken is the one sampled at the third rising edge of
    ``clk_core`` (the two synchronizer edges, then one more). The first block
    starts after 256 new samples.

``rst_tref_n``
    Clears the station time counter. The core sees the reset through its own
    synchronizer, which asserts as soon as ``rst_tref_n`` falls. From then until
    four ``clk_core`` cycles after the synchronizer releases, the core keeps the
    last good station time, marks new stamps invalid (``time_valid`` 0) and
    shows ``time_invalid`` in ``status``. A count captured during a reset is
    never taken as valid. After that the restarted count is used.

After either reset no port holds an unknown value, and no report can come
from an SRAM word that was never written: no block starts before 256 samples
are in the ring, and detection stays off until a packet sets
``detect_enable``.
