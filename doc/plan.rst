Mesa-BPD plan
=============

Mesa-BPD is the burst preamble detector of the telemetry ground receiver. It
correlates two receive channels (the two polarizations of the tracking antenna)
against the two 128-sample pilots that open every space-time coded burst, one
from the aircraft's top antenna and one from its bottom antenna. It applies the
two-step threshold of the reference paper (Precise Timing Synchronization
Algorithm for Burst MIMO-OFDM Transmission, section 2.2) with the receive
antenna combination of its section 2.3, pairs top and bottom peaks, and reports
the arrival lag, the differential delay, the metric and the station time of
each burst on a 64-bit valid/ready stream.

The block is one hardened level, ``mesa_bpd``, on IHP SG13G2 with ten kit
SRAMs. It runs on ``clk_core`` at 136 MHz, which is 34 times the sample rate of
4.0 Msps per channel, and takes the station time from ``clk_tref`` (10 MHz,
asynchronous). What is seen at the ports and registers is specified in the
interface document (Mesa-BPD interface). This document gives the function of
each unit exactly enough for the reference model in ``model/`` and the RTL to
agree bit for bit, followed by the floorplan, the clocks and the budgets.

Units
-----

=================  ==================================================================
Module             Function
=================  ==================================================================
``bpd_input``      port registers, tag decode, configuration and status registers,
                   ring write FIFO, quarter power and quarter time capture
``bpd_ring``       two 256x48 SRAMs holding the 512-sample input ring
``bpd_seq``        block start, phase and stage order, bank addresses, block
                   floating point shifts and exponents
``bpd_lane``       one radix-2 butterfly with a complex multiplier (``LANES``
                   copies)
``bpd_twiddle``    quarter-wave twiddle table, one per lane
``bpd_xbar``       bank read registers, bank select into the lanes and the
                   detection unit, write select back, port assertions
``bpd_pilot``      four 64x64 SRAMs holding both pilots' conjugate spectra
``bpd_detect``     window power, reciprocals, squared magnitude, metric writes,
                   two-pass peak search with the open-window carry
``bpd_pair``       ranked peaks, picks, held peaks and the pair search
``bpd_report``     report and response formatting, output FIFO, output slice
``bpd_time``       station time counter, Gray code and synchronizers
``sram_bank``      wrapper of one RM_IHPSG13_2P_256x32_c2_bm_bist
``sram_pilot``     wrapper of one RM_IHPSG13_1P_64x64_c2_bm_bist
``sram_ring``      wrapper of one RM_IHPSG13_1P_256x48_c2_bm_bist
``clock_gate``     wrapper of sg13g2_slgcp_1
``sync_2ff``       two-flop synchronizer
``reset_sync``     reset synchronizer, bypassed by ``scan_mode``
=================  ==================================================================

Data formats
------------

============================  ===============================================================
Quantity                      Format
============================  ===============================================================
Input sample                  12-bit two's complement I and Q per channel
Transform data                14-bit two's complement I and Q with a block exponent
Bank word (transform data)    I in bits 27:14, Q in bits 13:0, bits 31:28 zero
Pilot bin                     16-bit two's complement I and Q, Q15 (32767 is about 1.0)
Twiddle                       16-bit two's complement cosine and sine, Q15
Window power                  31-bit unsigned sum of I² + Q² over 128 samples
Reciprocal                    16 bits: exponent ``k`` in bits 15:11, mantissa bits 10:0
Channel metric                15-bit unsigned, saturating (bits 14:0 of a 16-bit field)
Pilot metric                  16-bit unsigned, sum of the two channel metrics
Pair metric                   17-bit unsigned, sum of the top and bottom pilot metrics
============================  ===============================================================

Arithmetic shifts are floor shifts (``>>>`` on two's complement). Every
multiplication of transform data by a Q15 value is rounded as
``(p + 2^14) >>> 15``, where ``p`` is the exact sum of the two partial products
of the real or imaginary part.

Input unit and ring
-------------------

A sample word (``in_valid`` high, ``in_tag`` low) holds one sample of both
channels. It is given the next ring index ``n`` (a 9-bit count that starts at
zero after a core reset) and enters a write FIFO of eight entries, which writes
the ring whenever the load is not reading it. A sample that finds the FIFO full
is dropped, takes no ring index and sets the ``overrun`` status bit.

The ring holds four quarters of 128 samples. Quarter ``q = n[8:7]`` lies in ring
SRAM ``q[0]`` at word ``{q[1], n[6:0]}``, so the two quarters of a block always
lie in different SRAMs and the load reads both in one cycle. A ring word is
``{i0, q0, i1, q1}`` with ``i0`` in bits 47:36.

As samples arrive, the input unit adds each channel's ``I² + Q²`` into the
power of the current quarter (31 bits per channel), and it captures the station
time and its valid bit with the first sample of every quarter. Both are kept for
each of the four quarters and are read by the sequencer when a block starts.

Block start
-----------

Block ``b`` covers the 256 samples of quarters ``b-1`` (old) and ``b`` (new).
It becomes ready when quarter ``b`` is complete and quarter ``b-1`` has been
written since the last core reset, so the first block after a reset starts
after 256 samples. The sequencer starts a ready block as soon as it is idle.
If a second block becomes ready while one waits, the waiting block is dropped
and the ``block_skipped`` status bit is set. The block that runs while a block
is dropped, from its start to the end of its peak pass, is then followed by a
gap: its lags and those of the next block that runs are not consecutive, so it
carries no window into that block and holds no peak for it (see Held peaks and
Decision). The ring is read only by the load
(the first 128 cycles of a block), so a block may start up to one block period
late without losing samples.

Transform engine
----------------

Lag ``d`` of block ``b`` means that the pilot's first sample is sample ``d`` of
the old quarter. The correlation of channel ``c`` with pilot ``p`` at lag ``d``
is computed by overlap-save over the 256 samples ``x[0..255]`` of the block:

    corr[d] = sum over n = 0..127 of x[d + n] conj(pilot[n]),   d = 0..127

from ``X = FFT256(x)``, the products ``Y[k] = X[k] Pc[k]`` with the conjugate
pilot spectrum ``Pc`` written by the host, and the inverse transform of ``Y``
without the 1/256 factor. Lags 0 to 127 are free of wrap-around.

Forward transform
    Radix-2 decimation in frequency, in place, natural order in and bit-reversed
    order out. Stage ``s`` (0 to 7) has span ``h = 128 >> s``. For every ``i``
    whose bit ``7-s`` is zero, with ``j = i mod h``::

        a = x[i] >>> shift,   b = x[i+h] >>> shift
        x[i]   = a + b
        x[i+h] = (a - b) * W(j << s)

    where ``W(k) = cos_tab(k) - j sin_tab(k)`` and ``*`` is the rounded complex
    multiply. Position ``r`` then holds ``X[bitrev8(r)]``.

Products
    For every position ``r`` (0 to 255) with bin ``k = bitrev8(r)``::

        a = x[r] >>> shift
        top[r]    = a * Pc_top[k]
        bottom[r] = a * Pc_bottom[k]

Inverse transform
    Radix-2 decimation in time, in place, bit-reversed order in and natural
    order out. Stage ``s`` has span ``h = 1 << s``. For every ``i`` whose bit
    ``s`` is zero, with ``j = i mod h``::

        a = y[i] >>> shift,   b = y[i+h] >>> shift
        t = b * V(j * (128 >> s))
        y[i]   = a + t
        y[i+h] = a - t

    where ``V(k) = cos_tab(k) + j sin_tab(k)``. Position ``d`` then holds the
    correlation at lag ``d``. Only ``y[0..127]`` of the last stage is used.

Twiddle table
    ``c[k] = floor(32767 cos(2 pi k / 256) + 0.5)`` for ``k`` = 0 to 64 is the
    only stored table. For ``k`` = 0 to 127, ``cos_tab(k)`` is ``c[k]`` for
    ``k <= 64`` and ``-c[128-k]`` above, and ``sin_tab(k)`` is ``c[64-k]`` for
    ``k <= 64`` and ``c[k-64]`` above. ``rtl/bpd_twiddle_table.svh`` is
    generated from this rule by ``model/gen_twiddle.py``.

Block floating point
    Every step above (each forward stage, the products, each inverse stage)
    shifts its inputs right by ``shift``, which depends on the range of the
    whole block that the step reads:

    ==========================================  ======
    Every I and Q value of the block lies in    shift
    ==========================================  ======
    -2048 to 2047                               0
    -4096 to 4095                               1
    otherwise                                   2
    ==========================================  ======

    The range is taken over every value written by the previous step into that
    transform's region, as it is written. The loaded samples are 12 bits, so the
    first forward stage always has a shift of 0. With inputs within -2048 to
    2047, no output of a butterfly or product leaves -8192 to 8191 (the worst
    case is ``2048 + 2048 sqrt(2)``, or ``2 * 2048 * 32767 / 32768``), so 14 bits
    never overflow. The exponent ``E`` of an inverse result is the sum of the
    shifts of the eight forward stages of its channel, of that channel's
    products, and of its own eight inverse stages.

Detection
---------

Window power
    ``P(0)`` of a block is the old quarter's power. During the load, the
    sequencer reads samples ``n`` and ``n + 128`` together (``n`` = 0 to 127),
    and the detection unit steps each channel's power as
    ``P(n+1) = P(n) - |x[n]|² + |x[n+128]|²``, so ``P(d)`` is the power of the
    128 samples under the pilot at lag ``d`` (the paper's P(d)).

Reciprocal
    For ``P > 0``, let ``k`` be the position of its leading one (0 to 30),
    ``pn = P >> (k-11)`` when ``k >= 11`` and ``P << (11-k)`` otherwise (so
    ``2048 <= pn <= 4095``) and ``rm = floor((2^23 - 1) / pn)`` (2048 to 4095).
    The reciprocal word is ``{k, rm[10:0]}``. For ``P = 0`` the word is
    ``0xFFFF`` and the channel's metrics at that lag are 0. The load writes one
    word per lag holding both channels (channel 0 in bits 15:0).

Channel metric
    For the lag-``d`` output ``(cr, ci)`` of pilot ``p`` in channel ``c`` with
    exponent ``E``, ``mag = cr² + ci²`` (28 bits) and
    ``sh = 12 + k - 2 E``; the channel metric is
    ``min(32767, floor(mag * rm * 2^-sh))`` with ``rm`` the full 12-bit
    mantissa (``2048 + rm[10:0]``). A pilot that matches the received signal
    exactly, with its spectrum scaled to a largest part of 32767, gives about
    10,500 in each channel whatever the signal level or lag.

Pilot metric
    ``S_p(d) = m_p,0(d) + m_p,1(d)`` (16 bits), the sum over the two channels.

Search windows
    Each pilot has its own windows (a lag in the top pilot's window says
    nothing about the bottom pilot). Lag ``d`` is *above* for pilot ``p`` when
    ``m_p,0(d) >= threshold`` or ``m_p,1(d) >= threshold``, so "at least" is
    taken where the reference paper says "exceeds". Lags are visited in
    order across block boundaries. A closed window opens at an above lag. An
    open window takes every following lag. It closes after ``echo_gap + 1``
    consecutive lags that are not above, or once it has taken 64 lags counted
    from its first, whichever comes first, and the lag at which it closes by
    length is still part of it. Only above lags count for the window's peak
    and pick, so a stronger echo up to ``echo_gap`` lags behind a weaker first
    path stays in one window with it.

Peak and pick
    The window's peak is the largest pilot metric ``S_p`` over its above lags
    (the first one on a tie). Its second threshold is
    ``t2 = floor(peak * fraction / 256)``, and its pick is the earliest above
    lag with ``S_p >= t2``. The pick can never lie after the peak.

Two passes
    The peak pass reads both channels' metrics of all 128 lags twice. The first
    pass finds the windows and their peaks and offers every window that closes
    to the ranked list of its pilot. The second pass finds the picks of the
    ranked windows.

Open window at the block end
    A window still open after lag 127 is carried into the next block with its
    peak, its gap and length counts, and its rising prefix maxima: the above
    lags whose ``S_p`` exceeds every earlier above lag of the window, with their
    values. The earliest lag that reaches ``t2`` is always one of them. At most
    eight are kept for each pilot. The ninth and later ones replace the
    eighth, so with more than eight the pick is exact when ``t2`` is at most
    the seventh's value and is otherwise the newest kept maximum that reaches
    ``t2``. When a carried window closes, its pick is taken from the carried
    maxima if one reaches ``t2``, and otherwise from the second pass of the
    new block. In the new block the window is judged with that block's
    registers: a run of lags that are not above that already reaches the new
    ``echo_gap`` closes it at its next such lag, and ``t2`` uses the new
    ``fraction``. A window open at the end of a block that a gap follows is
    dropped.

Pairing
-------

Ranked lists
    Each pilot keeps a list of its four strongest windows of the block, ordered
    by peak. A new window is placed after every entry with an equal or larger
    peak, and one that would be fifth is dropped. One insertion is made per
    cycle (a compare stage and a shift stage).

Positions
    A peak's position counts from the first sample of the previous block's old
    quarter: a pick at lag ``d`` of the current block has position ``128 + d``,
    and one in the previous block (a held peak, or a carried window whose pick
    lies there) has position ``d``.

Held peaks
    A peak is late when a partner may still come after the block: its pick lies
    at lag ``128 - window`` or later, or the other pilot has a window open at
    the block end and the pick lies at lag ``F - window`` or later, where ``F``
    is that window's first lag. That window's pick can lie anywhere from ``F``
    on, and since a window takes at most 64 lags, ``F`` is at least 65. After a
    block, its unreported late peaks are held for the next block, and so are
    both peaks of a deferred pair (see Decision). Peaks held from the block
    before are then dropped. A block that a gap follows holds no peak.

Window limit
    A peak is held for one block only. A pair whose later window is still
    open at the end of the block after the earlier peak's is therefore
    decided a block too late, after the earlier peak was dropped. That
    window began at lag 65 or later, and the earlier pick lies at lag 127 or
    before, so such a pair is at least 66 samples apart. The ``window``
    register therefore holds at most 64, and a write whose bits 6:0 exceed
    64 sets 64. The specification pairs within 48 samples.

Pair search
    After the second pass the unit examines every top and bottom peak among
    the held and the current ones (at most eight of each). A pair qualifies when
    the positions differ by at most ``window``. The strongest qualifying pair
    has the largest pair metric. On a tie the earlier top position wins, then
    the earlier bottom position.

Decision
    The strongest pair is reported unless both of its peaks lie in the current
    block and one of them is late (see Held peaks). Such a pair is held with
    the other held peaks and decided after the next block, so a stronger
    partner that arrives in the next block can still win. A block that a gap
    follows defers nothing and reports its strongest pair at once. A reported
    peak is removed and never reported again. At most one pair is reported per
    block. With detection disabled, no window, peak or pair is kept.

Report
    The arrival lag is the top pick's lag, and its station time is the time of
    the quarter that the lag counts from. The differential delay is the bottom
    position minus the top position. The report's metric is the pair metric
    shifted right by 2.

Memories
--------

Banks
    The four two-port banks hold four regions of 256 words each: ``C0`` and
    ``C1`` (the two channels' samples, then their spectra, then the inverse
    data of the bottom pilot), ``W`` (the top pilot's products and inverse
    data) and ``M`` (reciprocals and channel 0 metrics). Region word ``i`` lies
    in bank ``B(i) xor key`` at bank address ``{region, i[7:2]}``, where

        B(i) = 2 i[0] + (i[7] xor i[6] xor ... xor i[0])

    and the key is 0 for ``C0`` and ``M``, 2 for ``C1``, and 2 for ``W`` while
    channel 0 is processed and 0 while channel 1 is. Region codes are ``C0`` 0,
    ``C1`` 1, ``W`` 2, ``M`` 3. Within a bank, ``i[7:2]`` is enough to find the
    word, because ``i[1]`` follows from the bank number and ``i[7:2]``.

    ==============  =====================================================
    Words           Contents
    ==============  =====================================================
    ``M[d]``        reciprocal word of lag ``d`` (both channels), d < 128
    ``M[128+d]``    channel 0 metrics of lag ``d``: top in bits 15:0,
                    bottom in bits 31:16
    ``C0[d]``       channel 1 metrics of lag ``d`` during the peak pass
    ==============  =====================================================

Pilot memory
    Bin ``k`` of both pilots lies in word ``k mod 64`` of pilot SRAM
    ``k div 64``: top pilot I in bits 31:16 and Q in bits 15:0, bottom pilot I
    in bits 63:48 and Q in bits 47:32. Each pilot SRAM has its own controls,
    so a product read of one SRAM and a write of another share a cycle. The
    product reads bin ``bitrev8(n)`` for position ``n``, so consecutive reads
    visit the four SRAMs in turn.

Bank ports
    Every SRAM output is registered at the SRAM's pins. The crossbar then has
    one cycle from that register through the bank select to the lane or
    detection input register, and one cycle from the lane output register to
    the write register at the SRAM's pins. Bit masks are tied high, since every
    write is a whole word. ``A_DLY`` and ``B_DLY`` are tied high as the
    datasheet asks.

No bank port is asked twice in a cycle
    ``B(i)`` and ``B(i xor 2^t)`` always differ, since flipping one bit flips
    the parity. Two butterflies are issued each cycle, at ``i`` and at
    ``i xor 2^u``, where ``t`` is the bit that the stage's pairs differ in and
    ``u`` is 0, or 1 when ``t`` is 0. Exactly one of ``t`` and ``u`` is bit 0,
    so ``i`` and ``i xor 2^t xor 2^u`` differ in bit 0 and agree in parity, and
    so do ``i xor 2^t`` and ``i xor 2^u``. The four operands therefore lie in
    four different banks, and the four results, written in place, do too. Each
    step touches one region only, so its key does not matter. The other steps:

    - Load: ``C0[n]``, ``C0[n+128]``, ``C1[n]``, ``C1[n+128]`` on port B. The
      pairs differ in bit 7, so each gives ``{B, B xor 1}``, and the key 2 of
      ``C1`` moves its pair to ``{B xor 2, B xor 3}``. The reciprocal writes use
      port A of ``M``, which the load leaves idle.
    - Products: ``C0[r]`` (or ``C1[r]``) is read on port A, and ``W[r]`` and
      the in-place result are written on port B. The keys of ``W`` and the
      channel differ by 2 in both channels.
    - Last inverse stage: lane 0 runs ``W`` and lane 1 runs the channel's
      region at the same butterfly index, reading ``{B, B xor 1}`` and
      ``{B xor 2, B xor 3}`` on port A. Nothing is written back, so port B is
      free for the detection unit. It reads the reciprocal ``M[d]`` (bank
      ``B(d)``) when lag ``d`` arrives from the lanes and writes the metric of
      lag ``e`` (``M[128+e]`` in bank ``B(e) xor 1``, or ``C0[e]`` in bank
      ``B(e)``) in the same cycle. The detection pipeline makes ``d - e`` odd,
      so ``d[0]`` and ``e[0]`` differ and the two banks differ as well.
    - Peak pass: ``M[128+d]`` (bank ``B(d) xor 1``) and ``C0[d]`` (bank
      ``B(d)``) on port A.

    The same data and address are never read and written in one cycle, because
    each step writes only addresses that it has already read and the sequencer
    waits for the pipelines to drain before a step reads what the previous
    step wrote. The crossbar asserts both rules in simulation.

Ring
    Samples ``n`` and ``n+128`` lie in different ring SRAMs, so the load reads
    both in one cycle. The write FIFO writes one sample a cycle whenever the
    load is not reading the ring.

Block schedule
--------------

A block period is 128 samples at 34 cycles, 4,352 cycles. With two lanes the
phases take:

==========================  ======================================================  ======
Phase                       Work                                                    Cycles
==========================  ======================================================  ======
Load                        ring to ``C0`` and ``C1``, window power and
                            reciprocals into ``M``                                  128
Forward                     eight stages of ``C0`` and ``C1`` in turn, 64 cycles
                            each                                                    1,024
Products, channel 0         one position a cycle, top to ``W``, bottom in place     256
Inverse, channel 0          seven stages of ``W`` and ``C0`` in turn, then the
                            last stage of both side by side with the metrics        1,024
Products, channel 1         as for channel 0, with ``C1``                           256
Inverse, channel 1          as for channel 0; metrics into ``C0``                   1,024
Peak pass                   two passes of 128 lags                                  256
Drains                      about 16 cycles at each of the 8 phase changes          128
Total                                                                               4,096
==========================  ======================================================  ======

The pair search (64 cycles) runs after the peak pass and overlaps the next
block's load. The lane pipeline is shorter than 64 cycles, so a stage's last
result is written before the same transform's next stage starts. The
``block_cycles`` status register holds the longest block since reset, from the
start of its load to the end of its peak pass: 4,097 cycles.

Pilot writes
    A pilot write takes its SRAM in a cycle in which the product does not read
    it. A write due in a cycle that reads its SRAM, or that a deferred write
    takes, waits one cycle in the deferred write register. The product step
    waits one cycle when the deferred write falls on the SRAM that it reads.
    The interface does not allow two 0x4 packets for one SRAM on consecutive
    cycles, so a write is deferred only behind a read of its own SRAM, and
    since reads visit the four SRAMs in turn, that SRAM is free in the next
    cycle. No product step then waits, and a block keeps its 4,097 cycles
    however the pilot memory is written. ``make prove-pilot-slots`` proves
    on the pilot unit alone, by k-induction, that under the rule a read
    waits only on the cycle after a read of its own SRAM, and never on two
    cycles in a row. Without the rule, 0x4 packets for
    one SRAM on every free cycle keep a deferred write on that SRAM and make
    each of its reads wait until they pause. The interface gives the edges
    (section Pilot writes during a block).

Pilot mixing flag
    The sequencer keeps a window register that a pilot read sets and that
    clears once channel 1's last read is taken, which is the first cycle after
    the product phase with no read request left. A write done while the window
    is open sets ``pilot_mixed``. The window stays open between the two
    channels' reads, since ``channel`` turns to 1 in the same cycle as the
    phase turns to channel 1's products.

With ``LANES`` = 1 the same order issues one butterfly or product a cycle,
reads each pilot bin on two consecutive cycles and takes 7,681 cycles from
the load to the end of the peak pass (run 19a), within the 8,704 cycles of a
2.0 Msps block. A single pilot write can then make the second read of a bin
wait one cycle, at most once for each of the 512 reads, so a block takes at
most 8,193 cycles.

Report latency
    A block's last sample arrives as the block becomes ready. A pair inside the
    block is reported after its own peak pass, about 4,100 cycles later. A
    pair that crosses into the next block, or one that is deferred, is decided
    after the next block's pair search, about 4,352 + 4,100 = 8,450 cycles
    after the first block's last sample, within the two block periods (8,704
    cycles) of the specification. With ``LANES`` = 1 the same pair leaves
    about 8,704 + 7,700 = 16,400 cycles after that sample, and the 512 waits
    that a block can take keep it within the 17,408 cycles of two block
    periods at 2.0 Msps.

Size
----

The block was first estimated at about 32,000 cells. The first synthesis of
the full RTL at ``LANES`` = 2 gave 52,633 cells without synthesis buffers
(55,442 with them) and 9,007 flip-flops (run 01). That count is the planned
size, and the outline in the floorplan below is derived from it.

The table gives the cells of each unit in the current RTL, counted by
``make unit-cells`` (run 14). Every instance under ``mesa_bpd`` is counted
once, with the hierarchy below it, and the ten SRAMs are not counted. The
count comes from a synthesis that keeps the hierarchy, so no logic is
optimized across a unit's boundary. Its totals of 57,297 cells and 9,082
flip-flops are therefore somewhat above the flat synthesis of the same RTL
(55,436 cells and 9,007 flip-flops, run 14). Both counts include the
synthesis buffers.

======================  ==============  ======  ==========  ==========
Instance                Module          Cells   Flip-flops  Area (µm²)
======================  ==============  ======  ==========  ==========
``u_input``             ``bpd_input``   7,036   1,486       135,343
``u_ring``              ``bpd_ring``    234     100         7,265
``u_seq``               ``bpd_seq``     1,402   323         26,752
``g_lane[0].u_lane``    ``bpd_lane``    7,074   650         101,871
``g_lane[1].u_lane``    ``bpd_lane``    7,074   650         101,871
``u_xbar``              ``bpd_xbar``    2,864   842         61,884
``u_pilot``             ``bpd_pilot``   376     262         16,037
``u_detect``            ``bpd_detect``  16,613  2,097       258,653
``u_peak``              ``bpd_peak``    5,906   942         99,778
``u_pair``              ``bpd_pair``    5,207   975         93,571
``u_report``            ``bpd_report``  3,027   587         53,841
``u_time``              ``bpd_time``    467     164         11,732
``u_core_reset``        ``reset_sync``  4       2           123
``u_tref_reset``        ``reset_sync``  4       2           123
Top level's own cells   ``mesa_bpd``    9       0           65
Total                                   57,297  9,082       968,910
======================  ==============  ======  ==========  ==========

The detection unit contains the two metric units (4,351 cells each) and the
two reciprocal units (1,230 each).

Floorplan
---------

The outline is derived from the first synthesis of the full RTL (run 01 in
``runs/``), not from the early estimate:

==============================  ======================================================
Quantity                        Derivation
==============================  ======================================================
Cell area after synthesis       912,935 µm² without synthesis buffers, 9,007 flip-flops
Scan                            14.5 µm² more for each flip-flop (scan flop over plain)
Clock tree and repair           18% more
Cell area at sign-off           (912,935 + 9,007 x 14.5) x 1.18 = 1,231,400 µm²
Macros                          4 banks, 4 pilots and 2 rings: 728,718 µm²
Core at 52%                     (1,231,400 + 728,718) / 0.52 = 3,769,500 µm²
Core at 1.6:1                   2,455.68 x 1,534.68 µm (site and row multiples)
Die                             2,475.84 x 1,557.36 µm
==============================  ======================================================

The final database is held to 52 ± 2 points of utilization (standard cells
without fillers, plus the macros, over the core). The band covers what the
tree, the repairs and the hold and antenna cells moved the figure between
runs (53.1% in run 06, 53.7% in run 07). Earlier databases are held to the
same band moved down by the growth that follows them: 43.5 to 48.0% after
global placement and 46.5 to 51.0% after detailed placement and stitching
(runs 06 and 07 grew by 2.7 to 3.0 points through placement repair and by
3.1 to 3.4 points after stitching). Repairing to the ECO revision's 0.6 ns
from placement on put run 08 at 51.6% after placement and filled the input
strip, so the base is repaired to its own 0.9 ns and the ECO takes the rest.

The macros stand in two columns on the west side, about a 40 µm corridor for
wires between channels. From south to north:

=====================  ===========  ======================================================
Row                    Orientation  Faces
=====================  ===========  ======================================================
P0, P1 (pilots)        MX           pins up, into the pilot channel
P2, P3 (pilots)        R0           pins down, into the pilot channel
B0, B1 (banks)         MX           pins up, into the lane channel
B2, B3 (banks)         R0           pins down, into the lane channel
R0, R1 (rings)         MX           pins up, into the input strip under the sample pins
=====================  ===========  ======================================================

Every SRAM has its pins on one long edge. A pin edge keeps 40 µm clear of
cells, because half of a bank's 150 signal pins pass any point of its edge
and Metal3 and Metal5 give about 2.1 tracks per µm after the straps with a
50% routing margin (75 / 2.1 = 36 µm). The ends of a macro keep 20 µm, so the
corridor between the two macros of a row is 40 µm, and the backs keep 10 µm.
After routing, the routed repair narrows every pin keep-out to 20 µm, so
that the cells it adds and the antenna stage's diodes and pin cells find
sites within about 20 µm of their gates, since the channels beyond the
keep-outs are full by then.
The pilot channel is 117 µm high: twice the 40 µm keep-out plus rows for the
262 read registers and the select (about 1,200 cells). Its long east-west
nets also take about 4,400 µm² of repeaters in placement repair, which
filled its rows in run 09, so that every cell added after placement landed
hundreds of µm away. Spacers therefore hold 40% of the channel's sites
through global placement and are removed when placement repair starts.
Each SRAM input gets a diode fixed on the first row past its keep-out
before any cell is placed, because the kit's abstracts give the inputs a
gate area and a diode added once the rows have filled is legalized too far
from its pin. The input strip under
the north edge is 203 µm: the rings' keep-out plus the input unit (about
7,000 cells at 65%). The lane channel between the bank rows takes the rest of
the height, 649 µm, and opens east into the detection, pairing and report
area, which fills the east third of the core.

Nets routed round a macro
    The router finds no way across an SRAM's body and the grid holds
    TopMetal1, so a net with pins on two sides of an SRAM row is routed
    round the end of the macro. The resizer sizes and buffers on a
    Steiner tree of the pin places, which runs straight through the macro,
    so it cannot see that length. In run 19b the routed repair left five
    such nets over the limits, each routed about 1.5 mm with its pins 170 to
    415 µm apart: two outputs of pilot SRAM 2 whose read registers were
    placed north of the macro (its pins face south), two read registers of
    pilot SRAM 2 north of it that feed logic south of it, and
    ``pilot_wr_word[20]`` from the input strip past ring 0 and bank 2.

    The stage ``13_close`` comes last before the final database, after the
    routed repair and the antenna stage, so that no stage after it adds
    load. It buffers each net that still misses a slew, capacitance or
    fanout limit along its routed wire
    (``flow/route_buffer.tcl``). The first ``sg13g2_buf_8`` goes 10 µm from
    the driver along the wire, then one every 350 µm, with none within 150 µm
    of the farthest load. Each load is fed by the last buffer before the
    point where its own wire leaves the path to the farthest load. The
    legalizer moves each buffer to the nearest free site. The changed nets
    are routed again, checked against the antenna rule and extracted, for up
    to three rounds, and a miss that is left, a routing violation or an
    antenna net stops the stage. The misses are read in a session of their
    own from OpenSTA's full listing of the worst pins, and a pin within 1%
    of its limit counts as a miss: OpenSTA's list of violators leaves out a
    pin a fraction over its limit, and in run 20b it left out pilot SRAM 3's
    ``A_DOUT[51]``, which sign-off read at 64.43 fF against 64. The ECO stage does the same after each round
    for nets that miss its limits and are routed round a macro: at least
    300 µm of wire, and half as long again as their pins' half perimeter.
    The cause is not removed. Placement has no rule that keeps an SRAM's
    read registers on its pin side, or a net's buffers on its route's side
    of a macro.

Pins
    The sample stream stands on the north edge over the west half, west to
    east ``in_i0[0]`` to ``in_i0[11]``, then ``in_q0``, ``in_i1``, ``in_q1``,
    ``in_tag`` and ``in_valid``. The report bus follows east of it,
    ``rpt_data[0]`` to ``rpt_data[63]``, then ``rpt_valid`` and ``rpt_ready``.
    ``clk_core`` enters on the west edge at the lane channel. ``clk_tref``,
    the resets and the scan ports are on the south edge, east part.

Layers
    Signals use Metal1 to Metal5. The grid uses Metal1 rails and vertical
    TopMetal1 straps (4 µm wide at a 49.2 µm pitch), which are the block's
    supply pins, and Metal5 straps over the SRAMs (2 µm at a 12 µm pitch,
    set by the pilots' shortest supply pin) that meet their Metal4 supply
    pins. TopMetal2 belongs to the chip.

    Over the logic, Metal5 is left to signals. The rails reach TopMetal1
    through a via stack at every crossing, and Metal5 straps there would
    leave the rails next to each strap without a stack (PDN-0179). The
    stacks alone hold the static drop far inside the specification's 3% per
    rail (0.07% in run 07), while Metal5 carried about 800 mm of the 4,600 mm of
    routed signal wire in run 07, most of the long east-west runs between
    the north pins, the lane channel and the detection area.

Clocks and test
---------------

``clk_core`` is constrained at 7.35 ns and ``clk_tref`` at 100 ns, with no
timed path between them except the station time synchronizers and the
resets, which are bounded by ``set_max_delay`` with the hold check removed.
Both clocks run at 40 ns in the shift mode. The specification's limits give
the scan data ports no port budget, so ``scan_in`` and ``scan_out`` are bounded
instead: by one core period in the functional mode, where they are idle, and
by half a shift period in the shift mode, where the tester drives and strobes
them half a period away from the clock edges. Neither mode checks their hold.
Clock gates (``sg13g2_slgcp_1``)
sit in the lanes, the detection unit, peak search, pairing, the ring write
FIFO and the output FIFO, with ``scan_en`` on their test enable. Every gate
also opens while its reset is asserted.

Both resets assert asynchronously, at any time. A register that the core
reset clears at once must therefore not drive a pilot SRAM input, since the
clear could fall in the SRAM's setup window and write a partly cleared word to
a partly cleared address, which nothing would ever rewrite. The registers
that reach the pilot SRAM pins (the write request, the deferred write, the
read request and its bin) have no asynchronous reset. Their strobes are
cleared by the synchronized reset at a clock edge, and their address and data
registers load at every edge from registers that have no reset either, so a
0x4 packet taken just before a reset is written whole or not at all. In the
same way the station time register loads on an enable taken from a
``clk_core`` register of the station time reset's synchronizer output, which
changes only at core edges, so a count is loaded whole or not at all. Before
the reset, the last load takes a count sampled before the counter cleared.
``make check-reset-cones`` holds both rules on the synthesized netlist: no
flop with an asynchronous reset in the cone of a pilot SRAM input, and no flop
that ``rst_tref_n`` resets in the cone of the station time register.

The clock tree is built to 150 ps of slew at the typical corner at every
clock pin, SRAMs included. Its masters are sized to that slew, not to the
largest drive: a ``sg13g2_buf_4`` drives each leaf cluster of up to eight
clock pins and ``sg13g2_buf_8`` the nodes above, which took the clock network
from 30.9 to 14.4 mW on the workload (run 14). The SRAM clock pins are on a
branch that the tree stage builds about 0.8 ns earlier than the register leaves at the slow
corner, on its own estimate. That lead gives the read path from each SRAM
(5.3 ns clock to output) its margin and covers most of the SRAM input hold
(about 1.0 ns at the slow corner).

The branch is built with a fanout of three, so that none of its nets is much
longer than 800 µm and each stays well under the ECO's 0.6 ns at the slow
corner, since the ECO may not change the tree. With the SDC's fanout of eight
the builder hung seven SRAMs on each of two buffers, and those routed nets of
about 4 mm reached 0.65 ns (run 15). The branch's root buffer and the delay
cells that set the lead stay beside the clock port.

Routing takes about 0.3 ns of the lead: on the extracted layout of run 07 it
is 0.31 to 0.62 ns (mean 0.49 ns). The lead trades read setup against write
setup and input hold, and run 07's layout shows what each needs at the slow
corner:

===============================  ==========  ==============================================
Path                             Slack       Bound on the lead
===============================  ==========  ==============================================
SRAM read, worst                 +0.265 ns   at least 0.23 ns (bank 2, ``A_DOUT[23]``)
SRAM write, worst                +0.609 ns   at most 1.10 ns (ring 0, ``A_DIN[7]``)
SRAM input hold at 60 ps         +0.020 ns   no less than the routed lead
===============================  ==========  ==============================================

So the tree stage keeps its 0.8 ns target, and a routed lead of 0.3 to 0.6 ns
is accepted. A longer routed lead would add read setup and input hold margin
and take write margin, of which 0.6 ns is left. In run 10 the routed lead is
0.44 to 0.79 ns (mean 0.68 ns) at the slow corner, with read setup +0.360 ns,
write setup +1.014 ns and SRAM input hold at 60 ps +0.039 ns, so the longer
lead is within what both paths need.

Two figures name the register skew. The sign-off command's ``clocks``
check gives the skew of the register clock pins at the slow corner on its
own extraction (0.835 ns in run 16). The project's clock report
(``make clock-final``) gives the latest rising arrival at a register clock
pin minus the earliest, with the SDC's derates, on the same parasitics
(0.876 ns in run 16). Both are 11 to 12% of the period.

On run 16 the spread was not between branches and hardly within a leaf net
(17 ps). It lay in the tree above the leaf buffers: leaf-buffer inputs of one
branch arrived up to 0.55 ns apart on placement estimates. The builder's
latency balancing misjudged the gated branches by up to 0.27 ns, 78 clock
pins hung on upper tree nets without a leaf buffer and arrived about 0.2 ns
early, and the buffers that global routing put ahead of slow clock pins
added 0.15 to 0.2 ns to three branches after the tree was balanced.

A balancing pass for the tree stage (``flow/tree_balance.tcl``) was
designed against that spread and is kept behind a switch in
``flow/tree.tcl``, off. On placement estimates it took the slow skew of run
16's stitched placement from 0.706 to 0.354 ns, but routed (run 17b) it
gained 0.034 ns: it balanced on estimates that do not see what routing adds
to tree nets across an SRAM column, and it pushed the SRAM lead to 1.064 ns.

Those nets come from the tree builder. Its H-tree puts each branch point
where the geometry falls, and where that is on an SRAM column the buffer is
legalized on the side away from its loads. The SRAMs block Metal1 to Metal4,
and Metal4 is the clock's only vertical layer, so such a net is routed round
the column's end or through the 40 µm corridor between the columns: on
release 1.2's placement 18 tree nets did so, four level-12 and five level-13
nets into the input strip and eight level-13 nets into the pilot channel,
whose west half is reached only through the corridor. Their routes run up to
five times their pins' box, and their delay changes with each reroute. Two
stages now deal with them (run 17d):

* The tree stage's column pass (``flow/tree_columns.tcl``), after the
  builder, hands each load across a column to a driver of the same level of
  the same tree on the load's side where one is nearer than its own driver,
  and gives each net that still crosses a buffer of its driver's master at
  the far mouth of the nearest way past the column (a corridor, or a column
  end that leaves 20 µm to the core's edge). The buffer drives the far
  loads, and the net to it runs through one gap, so its route is what the
  estimate assumes. No tree net crosses a column after the pass, and no
  tree net drives more than eight loads.
* The global-route stage balances the trees on the routes
  (``flow/groute_balance.tcl``), after its first global route and before
  its repair. Clock pins on upper tree nets get a leaf buffer, then each
  round delays every branch whose latest clock pin is at least 40 ps early
  with a cell ahead of its highest cell where the whole branch is early
  (``dlygate4sd3_1`` to ``buf_1``), or steps a leaf buffer down one size,
  and reroutes the changed nets incrementally before timing again. Buffers
  above the leaves keep their size, since a smaller one also slows the
  edges below it. The SRAM branch then gets cells at its root until the
  SRAM lead is within 0.1 ns of the clock tree stage's. The stage stops if
  it is not.

``make check-clock-guards`` plants a tree net with nine loads, a row of
SRAM blocks across the whole core and an SRAM lead 0.2 ns off, and requires
each guard to stop the stage.

On release 1.2.1 (run 17e) the register skew at the slow corner is
0.455 ns on the ``clocks`` check and 0.470 ns on the clock report, under the
0.5 ns aim, against 0.276 ns at global route: detailed routing still moves
the clock nets of the narrow pilot channel after the balancing, and the
latest clock pins are there. The balancing raises the mean insertion by
0.30 ns at the slow corner and adds 485 clock cells, the clock network
draws 0.62 mW more, and the worst clock-pin slew at typical is 77.3 ps.

Scan is full scan with ``sg13g2_sdfrbpq_1``: seven chains on ``clk_core`` and
one on ``clk_tref``, stitched by location after global placement, so that no
chain crosses a clock domain and none ends on a synchronizer's first stage.
In the shift mode ``scan_mode`` bypasses the reset synchronizers.

Spare cells
-----------

The base carries clusters of spare cells, so that a functional fault found
after the base layers are committed can be mended by a metal-only change.
Each cluster holds one cell of every kind below, tied off and left
unconnected at its outputs:

==================  ====================  =====  ===========
Kind                Master                Count  Area (µm²)
==================  ====================  =====  ===========
Flip-flop           ``sg13g2_sdfrbpq_1``  1      63.50
Inverter            ``sg13g2_inv_2``      1      7.26
Buffer              ``sg13g2_buf_2``      1      9.07
NAND                ``sg13g2_nand2_1``    1      7.26
NOR                 ``sg13g2_nor2_1``     1      7.26
AND-OR-invert       ``sg13g2_a21oi_1``    1      9.07
OR-AND-invert       ``sg13g2_o21ai_1``    1      9.07
XNOR                ``sg13g2_xnor2_1``    1      14.52
2:1 mux             ``sg13g2_mux2_1``     1      18.14
Tie high            ``sg13g2_tiehi``      1      7.26
Tie low             ``sg13g2_tielo``      3      21.77
Cluster                                   13     174.18
==================  ====================  =====  ===========

The flip-flop is the block's own scan flop with reset. Its ``RESET_B`` is
tied high, and ``D``, ``SCD`` and ``SCE`` are tied low. Every gate input is
tied low. A tie cell drives at most eight pins, the SDC's fanout limit, so a
cluster needs one high and three low tie cells for its 20 low inputs.

The number of clusters follows from the placement. On the stitched placement
of run 17a the rule below gave 82 clusters: 738 spare gates and flip-flops
(1.06% of the 69,370 other instances of the final database), 1,066 cells
with the ties, and 14,283 µm² (1.16% of the cell area). That adds 0.38
points of utilization, measured like the band over the core. The final check
holds the spare gates and flip-flops to 0.8 to 1.3% of the instances and
their area with the ties to at most 1.5% of the cell area.

A cluster covers a fix of one flip-flop and a few gates. Gates that the mix
lacks are built from it: an XOR from the XNOR and the inverter, an AND from
the mux with one data input left on the low tie (or a NAND and the
inverter), an OR from the mux with the other data input moved to the high
tie (or a NOR and the inverter). A NAND, NOR or XNOR with one input tied
also inverts. A wider register takes its flip-flops from neighbouring
clusters: in run 17a the four spare flip-flops nearest a unit's centroid lie
within 184 µm of each other for the pilot read logic, and up to 460 µm for
the pairing unit and 700 µm for the input unit.

Placement
    The stage ``9_spares`` places the clusters after scan stitching and
    before the clock tree. It reads a congestion map from a global route of
    the stitched placement (stage ``9_congestion``), with the routing stage's
    layer adjustments. Candidate centres lie on a 20 µm grid, at least
    22 µm east and west and 9 µm north and south of every macro keep-out,
    where the cells fill at most 70% of the 50 µm window around them. Each
    candidate is rated by the mean routing usage of that window.

    The clusters are then picked greedily. Each new cluster is the candidate
    that reaches the most flip-flops not yet reached, within 190 µm of
    route length (the x distance plus the y distance). Candidates up to the
    90th percentile of usage are taken first. Flip-flops that none of them
    reaches take candidates from the next band (95th, 97th, 99th
    percentile, then any), so a cluster sits in a denser window only where
    no clearer one reaches. In run 17a, 76 clusters came from the first band.
    The other six lie in the pilot channel, the only place within reach of
    its 262 read registers, at the 95th to 99th percentile.

    The cells of a cluster are laid out in rows about 24 µm wide around the
    centre and legalized with the design. The stage fails if any flip-flop
    ends more than 200 µm from the nearest cluster centre (the mean of its
    cells' centres). In run 17a the farthest was 193.9 µm and the mean
    99.9 µm.

    The reach is a placement rule, not a drive rule. At the slow corner about
    200 µm of new wire (0.04 pF) gives 0.41 ns of transition from the
    ``nand2_1``, 0.54 ns from the ``nor2_1`` and 0.56 ns from the
    ``xnor2_1``, within the ECO revision's 0.6 ns, but 0.64 ns from the
    ``o21ai_1``. A longer or heavier net takes the cluster's ``buf_2``, and
    the change's own sign-off judges the result.

Protection
    The spare gates and tie cells are ``dont_touch``, and the tie nets too,
    so that no repair stage removes, resizes or buffers them. Every spare
    cell is ``LOCKED`` in place, which the legalizer of every later stage
    respects. The flip-flops stay free of ``dont_touch``, because the tree
    builder would skip a ``dont_touch`` sink. Their ``CLK`` is on
    ``clk_core`` before the tree stage, so they become leaves of the
    register tree, and a later metal-only change leaves the tree as built.
    The ECO revision's stage bars every sequential master from its repair
    and its own check holds every flip-flop's master and place.

Clock and reset
    Every spare flip-flop is a leaf of the free ``clk_core`` tree. A fix in a
    gated branch takes the cluster's mux as its load enable, and a fix in the
    ``clk_tref`` domain (the station time counter, 65 flip-flops) has no
    spare and needs a new mask set. A spare flip-flop that a change puts to
    use must have its ``RESET_B`` moved from the tie to the reset net of the
    ``clk_core`` domain, because the four-state check allows no unknown
    control output after reset.

Scan
    The spare flip-flops are not on the scan chains. A spare in a chain would
    drive the next flop's scan input, so a metal-only change that uses it
    would have to rewire the chain as well, in the densest wiring near the
    chain's neighbours. Left out, a spare needs only its own ``D``, ``Q`` and
    reset, and the seven ``clk_core`` chains keep their balance (1,277 to
    1,278 flops) and the ``clk_tref`` chain its 65 flops. A spare flip-flop
    that a change puts to use is therefore not scan-tested unless that
    change also stitches it into a chain, and each such flop is one more
    unscanned flop for the change's test coverage.

Using a spare
    A metal-only change may alter the signal wiring on Metal1 to Metal5 and
    Via1 to Via4. The active, poly and contact layers stay as committed, and
    with them every cell, filler and decoupling cell in its place, the
    cells' own Metal1, the Metal1 rails, the Metal5 straps over the SRAMs,
    the TopMetal1 straps with their via stacks, and the pins. To use a gate,
    cut its inputs from the tie net and wire them and the output to the
    functional nets. The tie cell keeps driving the inputs that stay unused.
    A flip-flop is used the same way, with its reset moved to the reset net
    and ``SCE`` left low. The change is routed, extracted and checked for
    DRC, LVS and antennas like the base. Its sign-off configuration holds
    the base layers frozen (``[frozen]`` with ``base_layers``) and names the
    spares that changed.

ECO revision
------------

The ECO revision re-closes the routed base to the chip's final margins:
60 ps of hold uncertainty in every mode and a 0.6 ns transition limit. The
outline, macros, pins, flops, the clock tree and its gates stay as in the
base. The ECO may add up to 3% of the base's instances and move up to 3%,
setup must stay met, hold buffers must stay under 8% of cell area, and its
netlist must be equivalent to the base's final netlist. It changes no
function, so ``eco/`` holds no RTL patch.

What the tighter figures cost on a routed base was measured on run 06 and
tried on run 07:

==========================================  ====================================
Figure                                      Value
==========================================  ====================================
Pins over 0.6 ns, run 06                    1,774
Hold endpoints failing at 60 ps, run 06     5 at slow, 20 at fast
Budget at 70,092 instances (run 07)         2,102 added and 2,102 moved
Trial on run 07's base                      1,115 new, resized or moved cells
Trial on run 09's base                      705 added, 564 resized, 269 moved
ECO on run 10's base (run 12)               857 added, 462 resized, 242 moved
Pins over 0.6 ns, run 09                    645 at slow, 46 at typical, 6 at fast
Hold endpoints failing at 60 ps, run 09     1 at slow, 0 at fast
Pins over 0.6 ns, run 10                    503 at slow (worst 0.761 ns)
Hold endpoints failing at 60 ps, run 10     0 at slow and fast
==========================================  ====================================

Fillers are left out of the instance counts, since every legalization takes
them out and puts them back. Diodes and hold buffers count.

Repairing the base itself to 0.6 ns from placement on was tried in run 08 and
failed: it added 3,800 placement buffers, filled the input strip and the
pilot channel, and left the routed repair no site near its nets. So the base
keeps its own 0.9 ns, and the ECO takes the whole repair, within its budget.

The ECO is the scripted stage ``15_eco`` on the base's routed database. It
extracts the base and repairs setup first by sizing and pin swaps alone,
since a new buffer on a routed net is sized on a wire estimate and its
reroute can double the load. It then repairs transitions to 0.6 ns and hold
at 60 ps, with every sequential master barred and the clock nets untouched,
legalizes only the new and resized cells, and routes the changed nets
again. Nets that then miss a limit and are routed round a macro are
buffered along their routed wire (section Floorplan, Nets routed round a
macro), routed again and extracted. If the extracted result still misses
setup, slew or load, a closing pass repeats the repair on the extracted
parasitics. Antennas are repaired
after routing, as in the base's antenna stage: a diode beside each violating
gate, a buffer past the keep-out for an SRAM input, and the changed nets
routed again. The stage stops, writing no database, on any antenna net,
routing violation, unrouted net or setup miss at the slow corner, and on
any slew or load miss left after the last round, once nets routed round a
macro have been buffered. An own
check then holds every macro's place and orientation and every flop's
master and place to the base, and a budget check counts the added and moved
instances, the hold-buffer share and setup at every corner.

On run 10's signed-off base (run 12) the stage closed in one round with its
closing pass and one antenna pass: 857 instances added (1.2%), 242 moved
(0.35%), hold cells at 1.1% of cell area, and the ECO's sign-off passed with
+0.354 ns of setup and +0.073 ns of hold at 60 ps. In run 13, one
``make signoff`` from a clean checkout of ``c61d6c7`` rebuilt the base and
then the ECO; both databases came out equal to runs 10 and 12, and both
levels passed with ``--release``. On run 09's base (which
itself missed setup by 0.383 ns) it closed in one round, in its own timing: setup +0.104 ns at slow,
hold at 60 ps +0.028 ns at slow and +0.025 ns at fast, no slew or load miss,
705 cells added (1.0%), 269 moved (0.38%) and hold cells at 0.66% of cell
area. Sizing alone took the base's worst path from -0.555 to +0.105 ns with
nine upsized cells.
