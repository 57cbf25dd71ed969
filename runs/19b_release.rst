Run 19b: release 2.0, the mended RTL laid out
=============================================

The mended RTL of run 19a was laid out from synthesis with the flow,
floorplan and constraints of release 1.3, from a clean clone of ``4d1af89``
brought to ``d104bec`` during placement (the commits between change only the
bench's vectors, the model and the documents, which no stage reads), with
``build`` linked to an empty folder, at 8 threads::

    make signoff SIGNOFF_RECORD=--record THREADS=8

It started at 00:29. The function run of the sign-off command (``-j 10``)
and CI (4 threads) ran beside its placement.

===================  ==========  ===========================
Stage                Time        Release 1.2.1 (run 17e)
===================  ==========  ===========================
synthesis            1.5 min     0.7 min
floorplan to PDN     0.4 min     0.2 min
global placement     2.4 min     0.7 min
placement            33.4 min    12.7 min
stitch               3.7 min     1.3 min
congestion map       9.3 min     0.7 min
spares               3.3 min     0.9 min
tree                 1.4 min     0.4 min
clock tree repair    8.8 min     2.6 min
global route         23.8 min    9.2 min
detailed route       54.8 min    20.9 min
routed repair        42.2 min    19.9 min
antenna              23.5 min    6.1 min
final                1.9 min     1.0 min
===================  ==========  ===========================

Synthesis to GDS took 3 h 31 min (00:29 to 04:00). Every stage took two to
four times as long as in run 17e. Detailed routing began with 35,357
violations and needed more passes. Global routing ended with no overflow
(Metal2 54.9%, Metal3 47.7%), at -0.050 ns of setup against the stage's
margin.

Base
----

Sign-off in the invocation::

    SIGNOFF FAIL mesa_bpd (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

    fail slew/func/slow_1p08V_125C: 7 pins over; worst wire9529/A 1.065 ns (at most 0.9), wire8592/A 1.03 ns (at most 0.9)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pilot.g_pilot[2].u_ram.u_macro/A_DOUT[13] 204.2 fF (at most 64), u_pilot.g_pilot[2].u_ram.u_macro/A_DOUT[7] 199.3 fF (at most 64)

The shift mode and the typical and fast corners report the same pins. Five
of the seven slew pins lie on two scan hops: ``u_input.pilot_wr_word[20]_reg``
drives ``wire9529`` and the scan input of ``u_ring.read_data[0][56]_reg``, and
``u_pilot.read_data[2][3]_reg`` drives ``wire8592`` and the scan input of
``u_pilot.read_data[0][1]_reg``. The routed repair stage measured the same
count on its own extraction and went on::

    repair: repaired once: 8 slew, capacitance and fanout misses
    repair: round 2: 8 new, resized or moved cells, 11 routed nets to route again
    repair: repaired: 9 slew, capacitance and fanout misses

The stage has two rounds and keeps the better one, and it does not stop on
misses that are left. In release 1.3 both rounds ended with none. The antenna
stage after it adds diodes (19 in two rounds) and routes again but repairs
no transition. Not fixed in this run: the stage needs a further round while
misses remain, and it should fail on any miss left.

Every other check passed. Worst setup +0.347 ns and hold +0.072 ns over both
modes and all corners, power 63.61 mW on the workload (release 1.3: 63.75),
static drop 0.04%, 56,214 cells at synthesis, mutants 86.7% (all modules) and
90.0% (control logic), coverage 99.9% of lines and 99.6% of branches by the
own bench, the seven planted faults caught, gate simulation 24 of 24 runs.

``--record`` rewrote the base's rows of ``runs/signoff.csv``.

The base's own checks, run by hand on the same build after the failed
sign-off run had stopped ``make``:

=======================================  =======================================================
Check                                    Result
=======================================  =======================================================
``make check-final``                     all targets met; chains 1,289 to 1,290 flops and 65;
                                         77 spare clusters, 0.98% of 70,620 instances, farthest
                                         flip-flop 191.8 µm
``make scan-flush``                      SCAN FLUSH PASS, 8 of 8 chains
``make xcheck``                          XCHECK PASS, 0 faults
``make clock-final``, slow corner        register skew 0.708 ns (1.3: 0.470), insertion mean
                                         2.753 ns, SRAM lead 0.736 to 0.972 ns, read setup
                                         +0.468 ns, write setup +0.321 ns, clock-pin slew
                                         162.2 ps, 517 hold cells (0.67%)
=======================================  =======================================================

The register skew misses the plan's aim of 0.5 ns. It was not traced.

At the ECO's bars (``make eco-figures``, a measurement and not a sign-off),
the routed base has 609 pins over 0.6 ns at the slow corner (release 1.3's
base: 507) and the same two SRAM outputs over 64 fF.

ECO revision
------------

The ECO stage started at 04:00 beside the base's sign-off run. Its first
round left 30 slew, capacitance and fanout misses after routing (slow setup
+0.119 ns, fast hold +0.035 ns at 60 ps), and its closing pass and a second
round followed. The stage was still routing its second round when this
record was committed, so the ECO revision's layout, sign-off run and checks
are not recorded here.

Not done
--------

- The base is not signed off (``electrical``), and the repair stage was not
  changed.
- The ECO revision's sign-off run, its frozen and budget checks and both
  levels' hand-off views were not run before this record.
- No ``--release`` run.
- The register skew of 0.708 ns and the two to four times longer stages were
  not traced.
