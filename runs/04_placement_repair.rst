Run 04: placement without the final electrical repair
=====================================================

Run 02 ended its placement stage with a second ``repair_design`` after timing
repair. It cleared none of the leftover slew and load violations and moved
cells on the ``bpd_window`` threshold path, which then missed by 0.374 ns.
The stage now ends with timing repair, the removal of chained rebuffer cells
and legalization, and leaves the few electrical leftovers to the repair after
the clock tree. The stage stamps now hash each input by base name and
content, so a copied build folder keeps its stamps.

The run was made in ``build/flow`` at 8 threads from the RTL and scripts of
commit ``6cebda6`` (the stamps of synthesis and placement match that
commit's files). A second run with the same scripts gave the same figures.

==============================  =============  =============
Figure                          Run 02         Run 04
==============================  =============  =============
Setup WNS, slow corner          -0.374 ns      -0.055 ns
Setup TNS, slow corner          -1.916 ns      -0.329 ns
Hold WNS, fast, ideal clocks    -0.237 ns      -0.237 ns
Cells placed                    64,036         64,035
Utilization                     50.0%          50.0%
Trial global route overflow     0              0
==============================  =============  =============

Worst paths of run 04 are inside the arithmetic units: the reciprocal
divider's remainder stages (-0.055 to -0.014 ns), the metric unit's scaled
product (-0.021 ns) and a lane's partial-product sum (-0.020 ns). Left for
the repair after the clock tree: 5 slews up to 0.92 ns on one pilot hold
net, one load of 0.07 pF on a ring SRAM output (limit 0.06 pF) and one
fanout of 9.
