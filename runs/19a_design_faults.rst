Run 19a: five design faults mended in the RTL
=============================================

Five faults of the RTL of release 1.3 were mended in one change (review rows
66 to 70). Three are functional: a pair lost when one pilot's window is
still open at the block end, a false pair across a skipped block, and pilot
loads that lengthen blocks past the block period and reports past two block
periods. Two are reset hazards that no zero-delay simulation shows: the core
reset cleared the registers that drive the pilot SRAM pins at any time, and
the station time's load enable came straight from the station time reset's
synchronizer. The layout of the mended RTL is run 19b.

Stepping C's ``pilot_mixed`` flag entered the main RTL first
(``eco/stepping_c.patch`` applied, ``8f00d89``), so the new layout carries it
without a metal-only change.

Mends
-----

=====  ==================================================  =====================================
Fault  Change                                              Files
=====  ==================================================  =====================================
1      a peak is also late when the other pilot's window   ``bpd_window``, ``bpd_pair``,
       is open at the block end and the peak lies within   ``bpd_peak``
       ``window`` lags of that window's first lag
2      a block that runs while a waiting block is          ``bpd_seq`` (``block_gap``),
       dropped carries no window, holds no peak and        ``bpd_window``, ``bpd_pair``
       reports its strongest pair at once
3      per-SRAM pilot controls, a one-entry deferred       ``bpd_pilot``, ``bpd_seq``,
       write, reads wait only for a deferred write on      ``bpd_input``
       their own SRAM
4      no asynchronous reset on any register that reaches  ``bpd_input``, ``bpd_pilot``,
       a pilot SRAM pin; strobes clear at a clock edge,    ``bpd_seq``
       words load at every edge
5      the station time's load enable from a ``clk_core``  ``bpd_time``
       register of the reset view
=====  ==================================================  =====================================

The reference model follows faults 1 to 3 and now predicts certain skips
(``block_skipped`` exact where no sample can have been dropped). Synthesis
grew from 55,193 to 56,224 cells.

Tests that fail before the mends
--------------------------------

The bench gained parts after core resets at the end of three runs, since the
sign-off command allows twelve runs: both open-window pairs (top window open
with the bottom 41 lags before it, and the pilots swapped) after
``boundary``, the two skipped-block cases after ``overrun``, and the full
pilot load at the nominal rate and with the samples packed ahead of the load
after ``pilot_write``. The bench also fails a run whose final
``block_cycles`` exceeds 4,352 cycles or whose longest measured report
latency exceeds 8,704 cycles. Every earlier expected line of the three runs
is kept, in order.

Run on the RTL of ``48aa025`` (release 1.3's function with the flag) with
the bench and vectors of ``4d1af89``, under Verilator::

    boundary     ERROR at cycle 243608: 2 of 8 reports missing, the first is report lag 120 delay -41
    pilot_write  ERROR at cycle 234709: block_cycles 4353 is over the specification's block period of 4352 cycles
                 ERROR at cycle 234773: report latency 8780 cycles is over the specification's limit of
                 two block periods, 8704 cycles
    overrun      ERROR at cycle 85312: extra report 1: report lag 110 delay 28 metric 11720 time 5021 time_valid 1
                 ERROR at cycle 142097: extra report 2: report lag 125 delay 8 metric 11672 time 9194 time_valid 1
    sim: 9 passed, 3 failed

On the mended RTL all twelve runs pass. The load parts read ``block_cycles``
4,097 against 4,338 and 4,353 before, and report latency 8,524 against 8,780.

``make check-reset-cones`` (OpenSTA on the synthesized netlist) on the
design before the mends::

    part 1: 1108 input pins other than the clock, 816 tied, 82 startpoint flops
    part 1: FAIL, 380 paths from asynchronous resets into pilot SRAM inputs, from 82 sources
    part 2: 32 flops, 32 data and enable pins, 66 startpoint flops
    part 2: FAIL, 64 paths from rst_tref_n into the station time register, from 2 sources:
      port rst_tref_n
      u_time.u_tref_reset.stage2_reg
    FAIL

The 82 sources of part 1 are ``pilot_wr_valid``, ``pilot_wr_bin[7:0]``,
``pilot_wr_word[63:0]``, ``pilot_rd_bin[6:0]``, ``pilot_read_q`` and one
issue-descriptor bit that synthesis merged with ``pilot_rd_bin[7]``. On the
mended design both parts pass: 155 startpoint flops for part 1, all without
an asynchronous reset, and 66 for part 2, none reset by ``rst_tref_n``. The
check also failed on a netlist with one ``station_time`` flop renamed (31
found) and on a missing netlist.

Planted faults
--------------

``scripts/fault_patches.py`` writes seven faults, each listed in
``signoff/mesa_bpd.toml`` and each seen to fail before it was listed:

==========================  ======================================  ===================================
Fault                       What it does                            Caught by
==========================  ======================================  ===================================
``flag_window_late``        flag window opens one edge late         ``pilot_write``
``flag_window_early``       flag window closes at the last request  ``config``, ``pilot_write``
``flag_clear_wins``         a clear beats a set at the same edge    ``pilot_write``
``flag_no_reset``           the flag keeps its value through reset  four-state check (RTL): ``rpt_data``
                                                                    unknown for 167 cycles
``late_block_end_only``     the top pilot's late limit ignores the  ``boundary`` (swapped-pilot part)
                            bottom pilot's open window
``gap_ignored``             a skip never marks the running block    ``overrun``
``write_holds_read``        every write request holds the read      ``pilot_write``
==========================  ======================================  ===================================

``late_block_end_only`` first survived: the bench had the open-window case
with the top pilot's window only. The part with the pilots swapped was added
and catches it. Coverage by the own bench then read 98.7% of branches,
because no read waited any more. Seven back-to-back rewrites of bin 0 from
the first read were added to ``pilot_write``, which make four reads wait, and
branches are back at 99.6% (only the sequencer's ``default`` branch).

One lane
--------

The bench runs the design at its default of two lanes. A copy of the bench
with ``LANES`` = 1, outside the repository, ran ``workload`` to read the
one-lane figures that the interface gives: channel 0 reads the pilot memory
on edges 2,209 to 2,720 and channel 1 on 4,816 to 5,327 of the first block,
and ``block_cycles`` reads 7,681. That run's own checks fail, since the
vectors are timed for two lanes, and its figures are the only one-lane
measurements made. The write-slot rule for one lane (a single write can make
the second read of a bin wait) comes from a cycle model of the RTL's logic,
not from a simulation.

The mutant run on the RTL and bench of ``9ce7a47`` passed both bars (all
modules 86.7%, control logic 85.0%). One survivor was new: a deferred write to
pilot SRAM 3 that is never done (``rtl/bpd_pilot.sv``, the SRAM select of the
deferred write stuck at 0). Every deferred write of the bench rewrote a bin
with its own value, so a lost one changed nothing. ``pilot_write`` gained a
last part that loads new pilots with detection off, half of them during each
channel's reads so that writes to every SRAM are deferred, and then detects
a burst of the new pilots. The mutant, planted by hand, fails that part
(report 6 mismatch). The reference model accepts changed pilot bins during
traffic while detection is off, since turning detection on waits for quiet.

Not checked
-----------

- The flop that registers the station time reset view samples an
  asynchronous signal. Its settling time before the next edge was not
  worked out.
- ``station_time_valid`` still comes from the synchronizer output through
  logic to the status read and the stamp's valid bit; the netlist check does
  not look at it.
- The netlist check runs on the synthesized netlist, before scan insertion.
- No bench run has a skip on the very edge that ends a peak pass.
