Run 013: a die one site narrower, and the top's scan trace
==========================================================

Run 012 left two items open: the top's die-area goal, which reads the
RTL-freeze outline 0.003 um2 over its own bound, and the own scan-shift
check, whose chain tracer stopped at the top.

Scan trace
----------

The tracer stopped at chain 24 of the top:

.. code-block:: text

   scan_chains: chain 24: 0 scan paths leave u_lane2/scan_in[4] ([])

In the top's routed netlist ``u_lane2/scan_out[4]`` (net ``net424``) has one
load, ``rebuffer17363``, a ``CKINVDCx20_ASAP7_75t_L`` that timing repair put
on that long wire. The tracer followed ``BUF*``, ``HB*`` and ``INV*`` cells
only, so the chain ended there. It now counts ``CKINVDC*`` cells as
inverters (cac40a9). On run 012's netlist of the top all 64 chains then
trace to their own ``scan_out`` port. The same trace, compared with the flow's
stitch report of another layout (the trial below), listed 14 chains whose
first and last flops differ, so the comparison with the report is seen to
fail on a mismatched input.

Die one site narrower (commit 33bd247, dropped)
-----------------------------------------------

The east strip gave up one site, for a die of 420.336 x 560.52 um
(235,606.7 um2). The partitions, the M9 feed lattice and the east M7 pair
stayed where they were. The top was laid out again from its floorplan, and
``signoff run --only slack,clocks,electrical`` read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.024089 ns (at least 0), s_axis_tvalid to
                u_tile_params.g_set[0].g_lane[0].u_set_gate.u_icg/ENA
   PASS  clocks       port_skew/func/SS/clk_core: 0.042141 ns (at most 0.044445)
   PASS  electrical   13 of 13 items passed

.. list-table:: The top's layout, run 012c against the narrower die
   :header-rows: 1

   * - Figure
     - 012c (420.39 um)
     - 013 (420.336 um)
   * - flow setup / hold after the ECO (SS / FF)
     - +11.3 / +12.7 ps
     - -11.8 / +14.7 ps
   * - hold buffers at the top
     - 8,471
     - 9,475
   * - sign-off setup at SS
     - +1.5 ps
     - -24.1 ps
   * - sign-off port skew, clk_core at SS
     - 33.8 ps
     - 42.1 ps

Placement moved little, but the enable of the set gate beside lane 0 came
out 193 ps from the first AND gate behind ``s_axis_tvalid`` (two AND2x4 and
six INVx8 on the wire south), against 253 ps that the gate's early clock
(370 ps at SS, for registers at 555 ps) leaves after the 356 ps input
budget. The router's ECO gained 1.4 ps. The same path is the worst one in
012c, with +1.5 ps at sign-off, so this enable has no margin to lose to a
new placement. With the time left in this stop for one more layout and no
whole sign-off run of the top, 33bd247 was reverted (1b018d4) and layout
012c rebuilt.

Not done
--------

No whole sign-off run of the top was made in this stop. The die-area goal
stays pending; meeting it needs the set gates' enables to keep margin in a
new layout (a later clock at the set gates, or their enable logic placed
between the port and the gates), and a whole run of the top.
