Run 02: first placement at 7.35 ns
==================================

The full design (``LANES`` = 2) was taken from synthesis through detailed
placement on the derived floorplan (Mesa-BPD plan, Floorplan) at the real
clock, from the committed flow in a clean clone of commit ``87e798e``, at 8
threads. Timing is at the slow corner (1.08 V, 125 C) with scan flops, clock
gates, 5% derates early and late and 0.22 ns of setup uncertainty, with ideal
clocks.

==============================  =================================
Figure                          Value
==============================  =================================
Setup WNS, slow corner          -0.374 ns (5.1% of 7.35 ns)
Setup TNS, slow corner          -1.916 ns
Hold WNS, fast, ideal clocks    -0.237 ns (SRAM inputs, no tree)
Slew / capacitance violations   5 / 1
Cells                           64,036 (9,007 scan flops, 12,066 buffers)
Cell area                       1,154,873 µm² (macros 728,723 µm²)
Utilization                     50.0% of 3,768,683 µm²
Trial global route              no overflow, Metal2 at 50.5%
Floorplan check                 all targets met
Early sign-off run              PARTIAL, sdc, constrained and exceptions pass
Placement stage                 1,370 s at 8 threads
==============================  =================================

Lines from the reports:

.. code-block:: text

   Startpoint: u_peak.fraction_block[7]_reg
   Endpoint:   u_peak.u_window_top.product_high[19]_reg
      7.127   data arrival time
      6.753   data required time
     -0.374   slack (VIOLATED)

   Layer    Resource  Demand  Usage (%)  Overflow
   Metal2     247271  124903     50.51%  0 / 0 / 0
   Metal3     483304  206133     42.65%  0 / 0 / 0
   Total     2496321  566470     22.69%  0 / 0 / 0

The worst paths all run from the sampled peak fraction through the selection
of a closing window's peak and the 16 x 4 partial products of ``t2`` in
``bpd_window``, in one cycle. The fix for the next run is in the RTL: register
the closing peak before the partial products, one more stage in the offer
path, which has cycles to spare. Run 04 (runs/04_placement_repair.rst) removes the final
``repair_design`` of the placement stage, which caused this path, and reaches
-0.055 ns.

What decided things on the way to this run:

- A floorplan from the early estimate (32,000 cells, 2,030 x 1,270 µm) would
  have placed the real netlist at about 64% before scan and repair, so the
  outline is derived from the first synthesis instead (run 01).
- On the first full run, repair_timing strung a chain of 14 rebuffer cells
  along one path that it could not mend, which cost that path 1.5 ns. The
  placement stage now removes chained rebuffer cells after the first setup
  repair and repairs again without buffering.
- The tie cells of the SRAM pins that are tied off (BIST inputs, masks,
  ``DLY``) are split into groups of at most eight loads within one 50 µm
  tile, each with its own tie cell, rather than one tie cell per load (over
  2,000 cells) or a buffer after a tie cell, which hides the constant from
  the timer.
- Timing-driven global placement is off. With it the stage took 11 minutes
  in place of about one, which matters because CI runs it.
- Hold at the fast corner reads about -0.24 ns before the clock tree. These
  are SRAM input pins with ideal clocks and are left to the tree's SRAM
  branch and hold repair after clock tree synthesis.

Not run yet: clock tree, routing, parasitic extraction and every sign-off
check after placement. Scan chains are replaced but not stitched.

Checks seen to fail on a bad input, in the same clone:

- A constraint on a port that does not exist
  (``set_input_delay ... [get_ports no_such_port]`` added to the functional
  SDC) stops the floorplan stage: ``FLOW FAIL: ... gave 1 warning(s), first:
  [WARNING STA-0366] port 'no_such_port' not found.``
- The floorplan check run on the globally placed database, whose cells are
  not legalized yet, fails: ``FAIL no cell inside a keep-out (489 found)``.
  On the detailed placement it reports ``all targets met``.

Not shown failing in a recorded run: the stops on an unconstrained endpoint,
an illegal macro and an unconnected supply, which the stages check with
``check_setup``, their own macro check and a supply pin count.
