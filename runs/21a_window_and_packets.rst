Run 21a: the window limit and the rule for 0x4 packets
======================================================

Two faults of release 2.0 remained after run 19a (review rows 71 and 72).
Both were reproduced at the ports before anything was changed.

A pair within a window of 66 to 127 samples was lost when its earlier peak
lay in the block before the later pilot's window opened and that window was
still open at the block end. The earlier pick was held into the next block
only, the later pick was offered a block after that, and the pair was never
reported. A window open at a block end began at lag 65 or later, since a
window takes at most 64 lags, so such a pair is at least 66 samples apart.
The plan gave this bound as 64. The ``window`` register now holds at most
64, and a write whose bits 6:0 exceed 64 sets 64 (``5e75255``, with the
reference model). The specification pairs within 48 samples.

0x4 packets for one pilot SRAM on consecutive edges each found the deferred
write of the packet before on their SRAM and were deferred in turn, so a
deferred write took that SRAM at every edge and each read of it waited until
the packets paused. The mend is a rule of the interface: two 0x4 packets for
bins of one pilot SRAM must not be taken on consecutive edges. The RTL is not
changed for it.

Bench
-----

The sign-off command allows twelve bench runs, so the new parts follow core
resets at the end of two runs (``9506d13``, ``8419477``). Every earlier
stimulus and expected line of both runs is kept and comes first.

``boundary`` gains three parts: writes of 127, 65, 0xFFFFFFFF and 0x1C1 read
back 64; pairs 125 to 127 apart across a block end (the failing geometry,
both orders) and 65 to 127 apart within one block give no report at windows
of 127 and 80; pairs exactly 64 apart across a block end are reported, one of
them with the later window held open for 64 lags by echoes. With
``bpd_input.sv`` of ``1383ef4`` the run fails with 27 errors::

    ERROR at cycle 243583: response 12 mismatch (mask ffffffffffffffff)
        expected response address 0x04 value 0x00000040
        actual   response address 0x04 value 0x0000007f
    ERROR at cycle 347865: report 10 mismatch
        expected report lag 0 delay 64 metric 7980
        actual   report lag 0 delay 127 metric 11619

``pilot_write`` gains three stream parts in the geometry of the failing case
(top pilot at lag 110 of block 3, bottom at lag 12 of block 4): bin 0 on
every free edge that does not follow another packet (793 packets), back-to-back
packets alternating between SRAMs 0 and 2 over both channels' reads with
detection off, and bin 255 on every other free edge. Each part expects
``block_cycles`` at exactly 4,097 and its report. The parts pass on the RTL of
``1383ef4`` too, since the mend is a rule, so no bench run can fail before it
and pass after. A copy of the RTL whose reads wait for any deferred write
fails them (4,099, 4,114 and 4,113 cycles), which every earlier run passed.

The rule-breaking stream of the failing case, run from a scratch copy of the
scenario that is not committed, gives ``block_cycles`` 5,492 on both RTLs,
with 1,395 reads waiting, and a report latency of 9,919 cycles.

All twelve runs pass under Verilator in 12.9 s of simulation (boundary
634,185 cycles, pilot_write 520,208), with ``block_cycles`` 4,097 in every
run. ``make check-vectors`` passes. Each planted fault of the bench still
fails one run: ``flag_window_late``, ``flag_clear_wins`` and
``write_holds_read`` fail ``pilot_write``, ``flag_window_early`` fails
``config``, ``late_block_end_only`` fails ``boundary`` and ``gap_ignored``
fails ``overrun``. Run 19a's record says that ``pilot_write`` also caught
``flag_window_early``; at ``aaeaf5b`` it no longer does, and only ``config``
catches it.

Proof
-----

``make prove-pilot-slots`` (``236a57b``, ``a0d1516``) proves by k-induction
(yices, depth 4, about 1 s) on ``bpd_pilot`` alone that a read waits only on
the edge right after a read of its own SRAM, and never on two edges in a
row. Its assumptions:

- two write requests for one SRAM never come on consecutive edges (the rule,
  since each 0x4 packet gives one request two edges later);
- reads are issued as the sequencer does, with the bin held while a read
  waits, and both requests clear at an edge in reset;
- the checks start at the second edge, because the deferred write registers
  have no reset; every edge reloads them, so a deferred write from the second
  edge on comes from a request under the rule.

Cover traces reach a wait and back-to-back requests for two SRAMs. The proof
still passes with the read-side assumptions removed. It fails with a
counterexample when the rule's assumption is deleted, and when
``tests/faults/write_holds_read.patch`` is applied to a copy of the unit.

With two lanes consecutive reads never share an SRAM, so no read waits. With
one lane each bin is read on two consecutive edges, so at most the second
read of a bin waits, 512 waits a block. These two steps rest on the read order
of the sequencer, which is not part of the proof.

Not checked
-----------

- ``LANES`` = 1 was not simulated.
- The window limit of 64 is shown by the bench at the listed geometries and by
  the argument above, not proved.
- The design neither enforces nor flags the rule, so a packet source that
  breaks it lengthens blocks without a sign.
- The exact ``block_cycles`` of the stream parts is expected by the vector
  generator, which stops on a part whose blocks it cannot time.
- The proof does not cover lost writes or write data.
