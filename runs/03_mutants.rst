Run 03: mutants
===============

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. The first draw on commit ``fd8d30d`` caught 21 of 30
and 15 of 20. New directed stretches in five vector sets (commit ``f76c61d``)
raised that to 26 of 30 and 17 of 20.

Commit ``73732c6`` then let every clock gate open while its reset is low, so
that a simulation from random register values resets the gated registers
too. On that commit the full draw catches 25 of 30 (83%, bar 85%) and the
control draw 17 of 20 (bar 14). Mutant 6 (the reciprocal unit's valid
pipeline without a reset) had been caught only through power-up values that
survived the reset. With the gate open during reset that pipeline flushes
while reset is held, and the bench no longer sees it.

============  ======================================================  =========================================
Mutant        Change                                                  Why no run sees it
============  ======================================================  =========================================
2             ``u_peak.pass_done`` without reset                      its input is held at 0 from the first
                                                                      edge of reset and every reader is in reset
6             ``u_recip.stage_valid`` without reset                   the pipeline flushes during reset, and the
                                                                      stray reciprocal writes are overwritten by
                                                                      the next load before any read
9             ``peak_valid`` stuck at 1 in ``peak_done``              invalid descriptors reach the peak pass
                                                                      zeroed, so pass 1 with lag 127 comes only
                                                                      with a valid read
21            bank 2 ``B_REN`` stuck at 1                             it changes ``B_DOUT`` only on port B
                                                                      writes, which no read register takes
25            ``u_peak.active`` without reset                         only the clock gate and data registers
                                                                      differ until the next ``peak_start``
============  ======================================================  =========================================

These are arguments, not proofs: the command's own equivalence proof did not
decide them, and each stays a survivor in ``signoff/pending`` until a test or
a proof settles it.

Later probe
-----------

A stimulus of 128 core resets, each held for two cycles, one at every sample
offset of a block, was run from an all-ones start on the bench build of each
of the five survivors. Every output log was byte-identical to the unmutated
design's, so no test was added for them. An extra bench
(``tb/mesa_bpd_scan_tb.sv``, run ``scan_reset``) now covers the scan-mode
reset bypass. With it the full draw still catches 25 of 30, the control draw
16 of 20 (bar 14), and coverage is 99.9% of lines and 99.8% of branches
(bar 90%). The one uncovered line is the ``default`` arm of the sequencer's
step case, which no phase reaches. It is not excluded, because the
exclusion text would also match two reachable arms.
