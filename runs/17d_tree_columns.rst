Run 17d: register tree nets kept off the SRAM columns, trees balanced on the routes
===================================================================================

Release 1.2 (run 17c) left the register skew at the slow corner at 0.740 ns
on the sign-off command's ``clocks`` check and 0.776 ns on the project's
clock report, against an aim of 0.5 ns, and traced the limit to tree nets
that cross an SRAM column. This run found where those nets come from, fixed
them at the tree stage, and balanced the trees on global-route parasitics.
All figures here are at global route, on the project's clock report
(``scripts/clock_report.tcl``, slow corner, global-route estimate) unless
named otherwise. The machine was new: the base was rebuilt from commit
``7cf3348`` (flow as in release 1.2) at 8 threads, synthesis to the spare
stage in 16 minutes.

Cause
-----

The column pass (``flow/tree_columns.tcl``) counts a tree net as crossing a
column when it has pins both north and south of a stack of SRAMs that stand
back to back. On the release 1.2 placement, 18 of the 2,012 tree nets did so
after the tree builder:

* Four level-12 nets (``clknet_6_21_0``, ``6_22_0``, ``6_23_0``, ``6_29_0``)
  with their buffers at y 990 to 1,028 µm, south of the bank 2 and ring 0
  column, and both loads in the input strip north of it (y 1,415 to
  1,529 µm).
* Five level-13 nets (``clknet_7_34``, ``7_35``, ``7_41``, ``7_56``,
  ``7_57``) likewise, release 1.1's detour net among them.
* Eight level-13 nets (``clknet_7_0``, ``7_1``, ``7_4`` to ``7_7``,
  ``7_16``, ``7_17``) with their buffers at y 458 µm, north of the bank 0
  and pilot 2 and the bank 1 and pilot 3 columns, and their loads in the
  pilot channel south of them (y 128 to 146 µm). The west column reaches the
  core's west edge, so the only way into the channel's west half is the
  40 µm corridor between the columns.
* ``delaynet_3_clk_core``, a delay net of the builder, across the ring 1
  and bank 3 column.

The builder's H-tree put each branch point where its geometry fell; where
that was on a column, the buffer was legalized on the side away from its
loads. Global routing then took each such net round the column: on the
rebuilt base, ``clknet_7_6__leaf`` had 1,721 µm of guides for a 467 µm pin
box, and the clock pins under crossing nets arrived 0.147 ns later on
average (2.510 against 2.363 ns). Those nets set the latest arrivals, and
their delay moves with each reroute: after the first round of balancing in
the first trial below, the latest leaf net was ``clkbuf_leaf_553`` under
``clknet_7_6__leaf`` at 2.750 ns, against 2.643 ns for the latest one before
the round, and a session without the slow-edge buffers read that leaf net at
2.696 ns before a round and 2.647 ns after it.

The tree stage's log also shows ``CTS-0132: -balance_levels is obsolete``:
the installed tree builder no longer balances the number of levels, which
is why gated and free branches were apart by up to 0.27 ns.

Fix
---

* Tree stage, after the builder (``flow/tree_columns.tcl``): each load
  across a column goes to a driver of the same level of the same tree on
  its own side where one is nearer than its own driver (17 loads moved, 2
  buffers left without loads taken out, 13 nets still crossing). Each net
  that still crosses then gets a buffer of its driver's master at the far
  mouth of the nearest way past the column (a corridor, or a column end
  with at least 20 µm to the core's edge), which drives the far loads: 13
  buffers, 0 nets across a column after the pass. The net to that buffer
  has its ends on either side of one gap, so its route is the estimate's.
* Global-route stage, after the first global route
  (``flow/groute_balance.tcl``): the clock pins on upper tree nets get a
  leaf buffer (85 groups), then the trees are balanced round by round on
  the routes with incremental rerouting (delay cells ahead of each early
  branch, leaf buffers one size smaller where less than a cell is needed),
  and the SRAM branch is delayed by the registers' move so that the SRAM
  lead stays within 0.1 ns of where the clock tree stage set it. The
  balancing procedures are shared with the tree stage's pass, which stays
  off (``flow/clock_balance.tcl``).
* Each incremental round ends with a placement estimate ahead of the
  global-route estimate. Without it the repair that follows stopped with
  ``EST-0104`` (inconsistent parasitics state) after the first added cell;
  three variants from the same database isolated it (no edit: repair runs;
  one cell: stops; one cell and both estimates: runs).
* Resizing above the leaves is left out at global route: a smaller buffer
  there also slows the edges below it, which its own measured delay does
  not show.

Trials
------

From the rebuilt ``11_cts.odb`` of commit ``7cf3348`` (the baseline) and
from the tree stage with the pass, slow corner:

====================================================  =======  ========  ========  ==========  ==========
Global-route stage (threads)                          Skew     Ins. min  Ins. max  Setup WNS   Hold WNS
====================================================  =======  ========  ========  ==========  ==========
Release 1.2 flow (8)                                  0.668    1.974     2.642     -0.211      +0.036
Loads moved, balancing (7)                            0.532    2.220     2.751     -0.212      +0.014
Also buffers at the ways past (8)                     0.466    2.321     2.787     -0.249      -0.020
Also leaf buffers for upper clock pins (7)            0.276    2.623     2.899     -0.277      -0.064
====================================================  =======  ========  ========  ==========  ==========

Skew and insertion are in ns on the clock report; setup and hold are the
stage's own figures after its repair and antenna diodes (flow constraints,
both corners), which the routed repair then works on. At typical the last
trial reads 0.222 ns of skew and a worst clock-pin slew of 103.9 ps (the
baseline 0.430 ns and 180.3 ps at this point). It has 2,542 clock cells
against 2,057 (375 ``buf_1`` and 15 delay cells added by the balancing), and
its SRAM lead is 0.629 to 0.913 ns. The functional setup misses at global
route are the same seven ``u_peak`` and lane data paths as the baseline's
(-0.227 ns against -0.211 ns on a session of the slow corner alone).

In the first trial without the leaf buffers, about 100 clock pins on upper
tree nets arrived 2.22 to 2.47 ns, under branches whose latest pin was
already the latest: the pass cannot delay a branch for its earliest pins.

The last row's flow is commit ``b85a7f2``, built for release in run 17e.

Not run
-------

Detailed routing of the trials (the release build of run 17e routes the
same flow at 8 threads), and any trial with the tree stage's own balancing
pass.
