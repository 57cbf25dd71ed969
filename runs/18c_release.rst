Run 18c: release 1.3, steppings A, B and C
==========================================

Release 1.3 adds stepping C (run 18b) beside steppings A and B of release
1.2.1 (run 17e), whose RTL, bench, model, vectors and scripts are unchanged.

Invocation
----------

From a clean clone of ``cb6a66b`` with ``build`` linked to an empty folder,
at 8 threads, beside CI (4 threads) for its first 15 minutes::

    make signoff SIGNOFF_RECORD=--record THREADS=8

It started at 07:49 and ended at 10:37 (2 h 48 min). The base reached GDS
in 1 h 32 min (detailed route 22.9 min, routed repair 20.2 min), the ECO
stage ran beside the base's sign-off run, and stepping C's resynthesis,
connection (5 s), scratch routing (146 s) and splice (203 s in all) ran
beside the ECO's sign-off run.

==================  =====================================================  ==========
Level               Sign-off in the invocation                             Own checks
==================  =====================================================  ==========
``mesa_bpd``        SIGNOFF PASS, 28 passed (``lock`` not applicable)      all pass
``mesa_bpd_eco``    SIGNOFF PASS, 29 passed (``lock`` not applicable)      all pass
``mesa_bpd_c``      SIGNOFF FAIL, 30 passed, ``faults`` failed             all pass
==================  =====================================================  ==========

The clone had no ``../shared/lock`` beside it, so ``lock`` had nothing to
compare in the invocation. A link was made before the ``--release`` runs,
which compared it.

Stepping C's ``faults`` caught the three bench faults but failed on the
reset fault, whose own test must pass on a clean copy first::

    error c_flag_reset_tied: the command fails without the fault: make[3]: *** [Makefile:452: xcheck-c] Error 1
    xcheck: no netlist build/flow/16_c_connect.v

Over 3 GB the sign-off command copies no built file over 1 MB unless a
fault needs it, and the fault listed only ``15_eco.odb``. In run 18b's build,
under 3 GB, the copy had the netlist and all four faults were caught.
``062f9fa`` adds ``build/flow/16_c_connect.v`` to the fault's ``needs``. No
stage reads ``signoff/mesa_bpd_c.toml``, so the clone was brought to
``062f9fa`` and stepping C's sign-off run alone was repeated on the same
build::

    make signoff-c-run SIGNOFF_RECORD=--record SIGNOFF_JOBS=6

It ended with ``SIGNOFF PASS mesa_bpd_c: 31 passed; not applicable:
rebuilt, levels, record`` and ``faults`` at 4 of 4. ``--record`` added stepping
C's rows to ``runs/signoff.csv``.

The ``make signoff`` of ``cb6a66b`` returned 0 despite stepping C's failed
run, because each sign-off recipe piped the command into ``tee``. The
recipes now set ``pipefail`` (seen to stop on ``false | tee``).

Steppings A and B
-----------------

Both final databases equal run 17e's (``make check-steppings-ab`` against
run 17e's build folder)::

    14_final.odb: OK
    15_eco.odb: OK
    gds_layers: pass, every layer is the same      (14_final.gds)
    gds_layers: pass, every layer is the same      (15_eco.gds)

Their sign-off figures equal run 17e's (``--record`` left their rows of
``runs/signoff.csv`` unchanged). Their function checks ran again: bench 16
of 16, coverage 99.9% and 99.6% (own bench), gate simulation 24 of 24,
mutants 86.7% and 80% at both levels (run 17e drew 90% and 80% for the
base). The base's checks: floorplan and spare targets met and the spare
check failing on all six planted faults, scan flush 8 of 8 chains, four-state
check clean on RTL and netlist, and ``make check-clock-guards`` (about 25 s)
with each of the three guards stopping on its planted fault. The hand-off
reports of both levels have no failing endpoint (base +0.080 ns setup and
+0.049 ns hold, ECO revision +0.144 ns and +0.037 ns at 60 ps).

Stepping C
----------

The layout stage gave the same result as run 18b's attempt 6: 40 nets
routed, 0 routing violations, 0 antenna nets, 70,483 other nets and
217,579 cells as stepping B has them, Metal1 to Metal5 and Via1 to Via4
changed and no other layer. ``make check-final-c`` met every target with the
16 used spares left out of the tie checks, the scan flush passed on 8 of 8
chains, the four-state check passed on stepping C's RTL and netlist, and
``make check-patch`` found the connections and faults equal to their
generators. Stepping C's hand-off reports have no failing endpoint (setup
+0.144 ns, func slow; hold at 60 ps +0.037 ns, func fast).

========================  ===================  ===================  ===================
Figure                    Stepping A           Stepping B           Stepping C
========================  ===================  ===================  ===================
Setup, func slow          +0.285 ns            +0.303 ns            +0.301 ns
Hold, func fast           +0.074 ns (40 ps)    +0.067 ns (60 ps)    +0.067 ns (60 ps)
Workload power            63.75 mW             64.06 mW             64.06 mW
Cell area                 1,248,600 µm²        1,263,300 µm²        1,263,300 µm²
Static drop               0.043%               0.042%               0.042%
Register skew, slow       0.455 ns             0.463 ns             0.463 ns
Mutants                   86.7% / 80%          86.7% / 80%          86.7% / 80%
========================  ===================  ===================  ===================

Release runs
------------

Each ``--release`` ran in the clone with its own ``--out``, after the
invocation's ``--record`` had written that level's rows::

    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mesa_bpd_c: 32 passed; not applicable: rebuilt, levels

Stepping C's ran at ``062f9fa`` after its repeated sign-off run.

CI (``.ci/run``, empty HOME, 4 threads) passed on a clean clone of
``cb6a66b`` in 14 min 17 s, 7 of 7 steps.

Not done
--------

* Release 1.3 is not signed off from a single clean invocation at all three
  levels; stepping C's sign-off run was repeated after the fix above.
* No ATPG run; stepping C's test patterns are left to the chip's test flow.
