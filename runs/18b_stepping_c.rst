Run 18b: stepping C, the metal-only patch and its routing
=========================================================

Stepping C adds ``pilot_mixed`` (bit 4 of ``status``) on spare cells of
stepping B's routed database (release 1.2.1, run 17e). This run wrote the
patch, chose the spares, and routed and signed off the patch on run 17e's
``15_eco.odb`` until every check passed. The release build of it is run 18c.

RTL, bench and model
--------------------

``eco/stepping_c.patch`` changes these files of the copy that
``make stepc-src`` makes in ``build/c/src``:

=================================  ==========  ===============================================
File                               Lines       Change
=================================  ==========  ===============================================
``rtl/bpd_seq.sv``                 +19 -1      the pilot read window, ``pilot_mixing`` output
``rtl/bpd_input.sv``               +7 -3       the sticky flag, its clear and its read
``rtl/mesa_bpd.sv``                +4 -1       the wire between them
``model/bpd_model.py``             +96         the flag, with the interface's edge rule
``model/gen_vectors.py``           +222 -11    boundary cases in three runs, stepping C's
                                               cases written to ``build/c/cases``
``tb/mesa_bpd_tb.sv``              +3 -2       the vectors' folder, nothing else
``scripts/check_floorplan.tcl``    +56 -2      a target row for ``16_c`` and the used spares
=================================  ==========  ===============================================

The bench's diff is the folder of its vectors only::

    +  localparam string CaseFolder = "build/c/cases/";
    -    stimulus_file = {"tests/cases/", test_name, ".in.hex"};
    -    expected_file = {"tests/cases/", test_name, ".exp.hex"};
    +    stimulus_file = {CaseFolder, test_name, ".in.hex"};
    +    expected_file = {CaseFolder, test_name, ".exp.hex"};

The model and generator were written from the interface alone. The new
cases sit in ``test=pilot_write`` (writes at the first read, at the edge
after it, meeting the last read, at the edge after the last read, between
blocks, a clear behind a setting write, plain clears), ``test=config``
(detection off) and ``test=core_reset`` (a reset in mid-block). The twelve
runs take 1,266,841 cycles against 1,219,721. The generator refuses to
write a case whose bit 4 the model cannot give exactly.

On the copy the sign-off command's lock, design, bench, coverage and mutant
checks passed: 12 of 12 runs, lines 99.9% and branches 99.6% (own bench),
with nothing of the new logic in ``coverage/uncovered.txt`` (its one line
is the sequencer's ``default`` branch, as in stepping A), and mutants 86.7%
and 80%.

The patch
---------

The logical patch, its taps and the spare of each gate are in the plan
(Mesa-BPD plan, section Stepping C). Connecting it on stepping B's
database (``flow/eco_c_connect.tcl``) moves 47 pins, creates 16 nets and
touches 40. Equivalence of the connected database against stepping C's
resynthesised RTL passed: 9,009 registers' next states, clocks and resets,
the two used spare flops standing for ``u_seq.pilot_window_reg`` and
``u_input.pilot_mixed_flag_reg``. On the routed result the sign-off
command's ``frozen`` check counts 0 cells added, removed, resized or moved,
0 changes to the base layers, clock tree, pins and TopVia1 to TopMetal2,
and 40 nets rerouted, the patch's own.

Routing
-------

``flow/eco_c_route.tcl`` reads the connected design's DEF in a scratch
session, turns every other net into a special net with its shapes as
special wires (70,481 nets), removes the patch nets' old wiring, routes
only them and copies their wiring back into the connected database. It then
compares every net, special nets included, and every cell with stepping B,
and checks opens, layers and antennas. It stops on any difference,
routing violation or antenna violation.

======================  ==============================================================
Attempt                 Result
======================  ==============================================================
1, first choice         8 routing violations: the outputs of ``spare_57_buf``,
                        ``spare_62_buf``, ``spare_69_flop`` and ``spare_69_inv`` lie
                        under other nets' Metal2 on every track, and a spacing miss at
                        ``_63054_/A`` of the tapped ``_20456_``
2, neighbours released  passes, but moves five nets outside the patch, so the option
                        was taken out of the stage
3, spares rated         3 violations: ``_20456_`` again, and ``spare_69_buf/X`` beside
                        cluster 69's high tie wire
4, flag in cluster 62   0 violations and no other net changed, with the flag carried
                        on inverters and ``_20519_`` tapped for the product phase
5, sign-off of 4        30 passed; ``electrical`` failed with the clear's ``a21oi_1`` at
                        0.6146 ns on ``spare_62_nand2/B`` (slow), and ``record`` had no
                        row yet
6, clear on a nand2_1   0 violations; parasitics, electrical, slack, antenna, routing,
                        frozen, equiv and power pass
======================  ==============================================================

``scripts/spare_access.py`` counts, on stepping B's DEF, the Via1 landings
on every spare pin that clear every other net's Metal2 by the spacing
rule. It flagged each pin on which attempt 1 failed (no free landing on the
three outputs, 2 of 30 on the inverter) and none of those used later.

Attempt 6 routed the 40 nets in 172 s at 8 threads with 0 violations, 0
opens and 0 antenna nets, and found none of the 70,483 nets and 217,579
cells different from stepping B. The long nets, with stepping B's wiring of
the tapped ones beside them:

===============================  =======  ================================================  ==========
Net                              Length   Layers (µm)                                       Stepping B
===============================  =======  ================================================  ==========
``eco_c_mixed_set`` (45 to 57)   268 µm   Metal2 129, Metal3 140                            none
``eco_c_mixed_set_n_1`` (57-62)  385 µm   Metal2 220, Metal3 158, Metal4 7                  none
``eco_c_mixed_clear_n``          216 µm   Metal1 4, Metal2 65, Metal3 28, Metal4 118        none
``eco_c_mixed_n`` (62 to 67)     384 µm   Metal2 3, Metal3 223, Metal4 159                  none
``eco_c_mixed_far`` (67 to 79)   192 µm   Metal2 22, Metal3 33, Metal4 138                  none
``eco_c_response_bit4_next``     112 µm   Metal2 19, Metal3 70, Metal4 23                   none
``net12398`` (status address)    504 µm   Metal2 88, Metal3 271, Metal4 144, Metal5 1       102 µm
``net8666`` (data bit 4)         639 µm   Metal1 1, Metal2 149, Metal3 202, Metal4 135,     627 µm
                                          Metal5 152
``_03611_`` (response bit 4)     126 µm   Metal2 39, Metal3 87                              8 µm
===============================  =======  ================================================  ==========

The whole table is ``build/flow/reports/16_c_route.txt``.

Timing of the new paths
-----------------------

``scripts/eco_c_timing.tcl`` on the routed result with the sign-off
command's parasitics of attempt 6 and the kit's Liberty (60 ps of hold
uncertainty, both modes):

=============================  ==================  ==================  ==================
Endpoint                       slow setup / hold   typ setup / hold    fast setup / hold
=============================  ==================  ==================  ==================
``spare_45_flop/D`` (window)   +4.320 / +0.785     +5.406 / +0.445     +6.028 / +0.268
``spare_62_flop/D`` (flag)     +1.549 / +0.678     +3.772 / +0.400     +5.007 / +0.238
``resp_data[4]_reg/D``         +0.805 / +1.099     +3.323 / +0.619     +4.717 / +0.355
=============================  ==================  ==================  ==================

Shift mode gives the same hold and 33 to 38 ns of setup. The worst
transition on a patch net is 0.473 ns at slow (``eco_c_response_bit4_next``,
the ``o21ai_1`` into ``resp_data[4]``), then 0.450 ns on the clear and
0.436 ns on ``_03611_``. ``resp_data[4]`` keeps +0.805 ns of its +1.48 ns.

Masks
-----

``scripts/gds_layers.py`` compared stepping B's and attempt 6's GDS layer by
layer (34 layers, 67 s). Metal1 to Metal5 and Via1 to Via4 differ, and no
other layer does. Metal5 and Via4 change because two tapped nets are routed
whole again: ``net8666`` ran 318 µm on Metal5 in stepping B and 152 µm now.

Checks seen to fail
-------------------

* The routing stage stopped on attempts 1 and 3, and on a copy of the
  connected database with one point of a held net moved and one ``VSS``
  box removed.
* ``scripts/gds_layers.py`` failed on an added Activ box and passes only
  routing layers; with ``--same`` it fails on stepping B against stepping C.
* ``make check-patch`` compares the connections and the planted faults with
  their generators.
* The patched floorplan check fails on ``16_c`` without the list of used
  spares, since their inputs are no longer tied.
* The four planted faults of ``signoff/mesa_bpd_c.toml`` were caught in
  attempt 5 (``faults`` 4 of 4). By hand, the flag's reset left on its tie
  gave 167 cycles of unknown ``rpt_data`` and XCHECK FAIL on the connected
  netlist, and equivalence found no partner for the flag's register.

Not done
--------

* No ATPG tool was run, so the test coverage that the two unscanned flops
  cost is an estimate by inspection (the plan's section).
* Attempts 1 to 3 were routed at 4 threads and attempts 4 to 6 at 8; only
  the release build (run 18c) was rebuilt from the committed files.
