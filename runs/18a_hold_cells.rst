Run 18a: where stepping B's 308 hold cells come from
====================================================

Release 1.2.1's ECO stage added 308 hold cells to the routed base, against
163 in release 1.2, and the rise was not traced at the release. This run
traces it on run 17e's databases, logs and extractions. Stepping B is not
changed.

What the cells fix
------------------

Every cell is an ``sg13g2_dlygate4sd3_1`` right behind the launching flop's
``Q`` (303) or an input port (3). 251 feed a scan input (``SCD``), 45 a data
input (``D``) and 12 an SRAM input or a port path. The stage's log
undercounts them: the closing pass prints 35 but 39 new cells carry its
numbers.

No endpoint of the base misses hold at 60 ps. The stage times the base at
+0.029 ns (fast corner, its own extraction), and the sign-off command's
timing at the ECO's bars (``make eco-figures``) reads +0.054 ns. The cells
come from the stage's hold margin: ``flow/eco.tcl`` repairs to 0.05 ns over
the 60 ps uncertainty, while the base's routed repair stopped at 0.05 ns
over 40 ps, that is +0.03 ns at 60 ps. The endpoints that the base did not
buffer and that fall in those 20 ps are the band that the ECO fills: 261 on
run 17e's base (210 ``SCD``, 50 ``D``, one SRAM input).

Round 1 of the stage was replayed from ``14_final.odb`` with the stage's own
commands at one thread. It found the same 282 endpoints and added 269 cells
on the same pins. Without the transition repair the same hold repair adds
247 cells. After the transition repair with no margin it adds 2.

==============================================================  =====
Cause                                                           Cells
==============================================================  =====
endpoints under the stage's margin on the base                  246
paths that the transition repair sped up (2 real misses at 60   23
ps: -0.028 and -0.012 ns)
closing pass on the extraction of round 1 (worst +0.008 ns)     39
total                                                           308
==============================================================  =====

The transition repair speeds a link by splitting the launching flop's
``Q`` net. ``u_xbar.g_operand[1].operand_q[16]_reg/Q`` drove 0.081 pF with a
0.238 ns clock-to-output delay on the base and 0.012 pF with 0.144 ns after
the repair, so its scan link to ``magnitude[10]_reg`` fell from +0.096 to
-0.028 ns.

==============================================  =====  ==================  ==========  =====
Endpoint group                                  Cells  Under margin, base  Transition  Close
==============================================  =====  ==================  ==========  =====
``u_xbar``, ``SCD``                             80     61                  4           15
``u_detect``, ``SCD``                           68     56                  7           5
``g_lane``, ``D``                               29     28                  0           1
``u_input``, ``SCD``                            27     24                  1           2
``g_lane``, ``SCD``                             27     24                  2           1
``u_seq``, ``SCD``                              25     18                  0           7
``u_detect``, ``D``                             12     10                  1           1
SRAM inputs and ports                           12     2                   6           4
other units                                     28     23                  2           3
total                                           308    246                 23          39
==============================================  =====  ==================  ==========  =====

Why the count rose
------------------

The band is made of scan and data links between flops on different
branches of the register tree. 190 of its 210 scan pairs share at most two
clock cells after the ``clk_core`` port (19% of all scan pairs do), so they
get only 0.016 ns of reconvergence credit and carry the 0.95 and 1.05 clock
derates over 0.9 to 1.0 ns of branch each at the fast corner. Release 1.2.1's
tree has a longer insertion (mean 1.122 ns at fast against release 1.2's
0.994 ns), which widens that derated length. Two what-ifs on run 17e's base,
one change each:

* With the clock derates scaled to release 1.2's insertion (0.9557 and
  1.0443), the band's endpoints gain 0.011 ns and the band falls from 307
  to 225 endpoints (the base's own hold cells at zero delay). The longer
  insertion thus accounts for about 80 of the 145 extra cells.
* With the 389 balancing cells of the global-route stage at zero delay, 207
  of the 261 endpoints leave the band but others enter, and it still holds
  234. The balancing cells decide which links fall in the band, not how many.

The rest of the rise most likely comes from the narrower skew (0.174 ns
against 0.351 ns at fast), which gathers such links near their zero-skew
slack, but that was not measured. The base also needed fewer hold cells of
its own (492 against 727 in release 1.2), which fits.

Not checked
-----------

* Release 1.2's databases and ECO log are no longer on disk, so its split
  and its band were not counted. Its record gives the same +0.029 ns on the
  base and -0.019 ns after the transition repair.
* The what-ifs are timing changes through SDF on run 17e's base, not a
  rebuild of release 1.2's tree, and a zero-delay cell keeps its load.
* The closing pass was not replayed. Its 39 cells come from the log and
  the netlists.
* The trace scripts ran on this machine's build folder of run 17e and are
  not part of the repository. Their counts cannot be rebuilt from it alone.

The stage's margin sits on timing that reads register-to-register hold
about 28 ps (median) worse than the sign-off command does, so part of every
ECO's hold cells buy margin that sign-off does not need. Stepping B is
released as it is, and this is listed as a weakness.
