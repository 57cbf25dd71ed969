Run 17a: spare cells and the routed repair's reference pin, base to sign-off
==========================================================================

Release 1.2 puts spare cells into the base, closes the three findings of the
review of 1.1 and re-derives the ECO revision. This run built the base with
the spare stage and the routed repair's fix, from release 1.1's stitched
placement, to sign-off. It is a trial, not the release: the tree stage's
balancing pass and the global route's pin order fix came after it, and the
release is one clean ``make signoff`` of its own.

What ran
--------

The working tree at ``b1d3956`` with ``flow/groute.tcl`` as at ``9a25287``
(before the pin order fix of ``90ee790``, which changes no result but the pin
order of three clock nets). Stages up to ``9_stitch`` were copied with their
stamps from run 16's build, since no input of theirs changed (each re-run of
them at 8 threads gives run 16's bytes). From there ``make gds THREADS=8``
ran ``9_congestion``, ``9_spares`` and every later stage. The sign-off run
(``signoff run signoff/mesa_bpd.toml -j 8``), the project's clock report on
its parasitics, the floorplan and spare check, the scan flush, the four-state
check and the base's views were run on the result, each by its own command,
because ``make`` would have rebuilt the layout for scripts changed since.

==================  ===========
Stage               Time
==================  ===========
congestion map      1.4 min
spares              1.8 min
tree                0.7 min
clock tree repair   5.6 min
global route        17.5 min
detailed route      43.7 min
routed repair       34.0 min
antennas            23.2 min
final               2.1 min
==================  ===========

Spare cells
-----------

The stitched placement's global route (85 s, 8 threads) gave the same map at
4 and 8 threads, byte for byte. The stage found 6,043 candidate centres, with
the window usage at 79.7% at the 90th percentile and 86.2% at the 99th. The
cover took 76 clusters from the candidates up to the 90th percentile, then
two each from the 95th, 97th and 99th bands, all six in the pilot channel
(at usage 81.9 to 86.2%), where no clearer candidate reaches the read
registers.

::

    spares: 76 clusters up to the 90th percentile, 66 flops left
    spares: 2 clusters up to the 95th percentile, 33 flops left
    spares: 2 clusters up to the 97th percentile, 23 flops left
    spares: 2 clusters up to the 99th percentile, 0 flops left
    clusters 82, reach to the nearest cluster 193.9 um at most, 99.9 um on average
    spare cells 738 (1.12% of 65625 instances), with tie cells 1066, area 14283 um2 (1.21% of 1175597 um2)

Legalization moved no cell more than 16.6 µm. On the final database
``make check-final``'s spare targets all pass:

::

    pass  spare count by master: 82 clusters, 82 with the whole mix of 13 cells
    pass  spare gates and flops 1.06% of 69370 instances (0.8 to 1.3%)
    pass  spare area 14283 um2, 1.16% of the cell area (at most 1.5%)
    pass  every spare held in place (0 not)
    pass  every spare gate and tie cell dont_touch (0 not)
    pass  every spare input tied by its cluster, reset high, the rest low (0 not)
    pass  every spare output open (0 connected)
    pass  every spare flop on clk_core or its tree (0 not)
    pass  every flop within 200 um of a spare cluster (9007 flops, farthest 193.9 um, ...)

``make check-spare-faults`` plants six faults in a copy (a spare removed, a
``dont_touch`` cleared, an input untied, an output loaded, a cell released,
a cluster moved to the core's corner) and the check fails on all six:

::

    FAIL  spare count by master: 82 clusters, 81 with the whole mix of 13 cells
    FAIL  every spare held in place (1 not) spare_14_xnor2
    FAIL  every spare gate and tie cell dont_touch (1 not) spare_11_nand2
    FAIL  every spare input tied by its cluster, reset high, the rest low (1 not) spare_12_nor2/A
    FAIL  every spare output open (1 connected) spare_13_inv/Y
    FAIL  every flop within 200 um of a spare cluster (9007 flops, farthest 320.4 um, ...)

The database itself refused two of the faults until they were released: a
``dont_touch`` instance cannot be destroyed (ODB-0362) and a ``LOCKED`` one
cannot be moved (ODB-0359).

Before the flow work, the sign-off command's ``equiv``, ``rtl`` and
``structure`` were run on run 16's final database with 82 spare clusters
added by hand (unplaced): all passed (6, 6 and 6 items), so spare flops with
no RTL counterpart and no load do not disturb the proofs.

The scan flush failed at first, because it required every scan flop of the
netlist on a chain (9,007 on chains against 9,089). It now counts the spare
flops apart, and on the same netlist every chain shifts its marker through
at 25 MHz (``SCAN FLUSH PASS``, 8 of 8 chains). The four-state check after
reset passes on the final netlist.

Routed repair
-------------

The repair now reads the SDC after its extraction. It picked
``g_lane[0].u_lane.operand_direct_re[12]_reg/CLK`` as the reference pin,
read hold at -0.035 ns on the routed block and closed it:

::

    repair: routed: 61 slew, capacitance and fanout misses
    worst slack min -0.035
    repair: repaired: 0 slew, capacitance and fanout misses
    worst slack max 0.114
    worst slack min 0.050

The base's hand-off timing reports, on the kit's Liberty, have no failing
endpoint in any mode or corner: functional setup +0.113 / +1.511 /
+2.159 ns and hold +0.176 / +0.100 / +0.050 ns (slow / typical / fast),
shift hold the same (``make views-base``, 885 s at 2 threads).

Results against release 1.1
---------------------------

Sign-off: 29 checks passed and one failed, ``record``, because the figures
moved from release 1.1's recorded row: power 63.159 against 61.832 mW (2.1%,
over the 2% band) and 10,972 excepted endpoints against 10,984. The release
re-records that row. Every design check passed.

========================================  ==========================  ==========================
Figure                                    Release 1.1 (run 16)        Run 17a
========================================  ==========================  ==========================
Spare cells                               none                        738 (82 clusters), 1,066 with ties, 14,283 µm²
Utilization                               52.1%                       52.5%
Power (clock, sequential, comb., SRAMs)   61.83 mW (14.76, 26.32,     63.16 mW (15.62, 26.81,
                                          9.47, 11.28)                9.45, 11.28)
Clock-pin slew, typical                   81.1 ps (``clocks``)        90.8 ps (``clocks``)
Insertion, slow (min / mean / max)        2.02 / 2.37 / 2.90 ns       2.04 / 2.38 / 2.81 ns
Skew, slow, ``clocks`` check              0.835 ns                    0.738 ns
Skew, slow, project's clock report        0.876 ns                    0.774 ns
Setup, func (slow / typ / fast)           +0.257 / +1.588 / +2.211    +0.241 / +1.592 / +2.234
Hold, func (slow / typ / fast)            +0.161 / +0.058 / +0.002    +0.211 / +0.127 / +0.068
Hold, shift (slow / typ / fast)           +0.176 / +0.117 / +0.065    +0.211 / +0.127 / +0.068
Hand-off hold, func fast, kit Liberty     -0.022 ns (1 endpoint)      +0.050 ns
Hand-off setup, func slow, kit Liberty    +0.132 ns                   +0.113 ns
SRAM lead, slow                           0.651 to 0.921 ns           0.666 to 0.938 ns
SRAM read / write setup, slow             +0.553 / +1.110 ns          +0.535 / +0.185 ns
SRAM input hold at 60 ps, fast            +0.035 ns                   +0.039 ns
Hold buffers                              1.07% of cell area          0.95% (723 cells)
Static drop                               0.044%                      0.047%
========================================  ==========================  ==========================

Power rose by 1.3 mW, of which 0.86 mW in the clock network and 0.49 mW in
the sequential cells: 82 more clock pins with their share of leaf buffers.
It stays under the 70.0 mW target.

The SRAM write setup margin fell from +1.110 to +0.185 ns. The worst path,
``u_input.read_pointer[0]_reg`` to ring 0's ``A_DIN[13]``, is the same as in
run 16, but the routed repair put two ``dlygate4sd3_1`` hold cells on it
(0.69 and 0.65 ns) for the SRAM input hold at the fast corner. It is met,
and it is the first margin to watch.

ECO stage on this base
----------------------

The ECO stage ran on this base at 8 threads beside other runs and closed in
two rounds (100 min). Its frozen check compared the 1,066 spare cells with
the base and found them unchanged, with every macro and flop:

::

    eco frozen: compared 1066 spare cells
    eco frozen: PASS
    eco budget: cells_added        760 (1.079%)                         at most 3%     PASS
    eco budget: cells_moved        238 (0.338%)                         at most 3%     PASS
    eco budget: hold_area          1.119% (864 cells, 14108.8 um2)      at most 8%     PASS
    eco budget: setup_wns_slow     0.131 ns                             at least 0     PASS

The stage's own timing at the ECO's bars read hold at 60 ps +0.041 ns at the
fast corner. The ECO's sign-off run and views were not run on it.

Not run
-------

The ECO's sign-off and views, ``--release`` at either level, and new
pictures. The release is one clean ``make signoff`` of the final commit.
