Run 002: lane placed at TW_BITS 14
==================================

The lane was synthesized and placed again after TW_BITS went from 12 to 14
and the scan chains became 10 per partition. The run goes from synthesis to
``3_place`` with the flow as committed, scan flops swapped in and stitched,
the seven clock gates in the netlist, the derates and uncertainty of
``constraints/fre_lane.sdc`` and ideal clocks. Synthesis gave 19,851 cells
and 3,688 flops, with a worst slack of -99.8 ps before any repair.

The lane meets the core cycle after placement. The worst path is the
synchronous reset, which arrives 533 ps into the cycle and then fans out to
every register of the accumulator:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_accumulator.pixel_count[4]$_SDFFE_PP0P_
     533.00  533.00 v input external delay
     ... 11 buffers and inverters of the reset tree ...
             811.58   data arrival time
             829.05   data required time
              17.48   slack (MET)

Behind it come the 14-bit twiddle products of stage 1 of the transform
(``cosine_plus_sine[2]`` to ``re_sum[25]``, +21.1 ps) and of the rotator
(``d_cosine[1]`` to ``e_re_cosine[29]``, +21.5 ps). No RTL change was
needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - TW_BITS 12 (earlier run)
     - TW_BITS 14
   * - worst setup slack at SS
     - -17.9 ps
     - +17.5 ps
   * - total negative slack
     - -63.5 ps
     - 0
   * - worst hold slack
     - +26.1 ps
     - +26.2 ps
   * - SLVT share of the cells
     - 9.4%
     - 12.4%
   * - utilization (cells, taps, macros)
     - --
     - 50.7%
   * - cells (without taps and macros), area
     - --
     - 22,384 cells, 3,291 um2

Earlier runs left 161 to 191 logic cells in the pin channels, since the
placers ignore soft blockages. The committed flow closes the channels with
hard copies of the blockages while the placers and repair run, and the
floorplan check (``scripts/check_floorplan.tcl`` on ``3_place.def``) now
passes all 16 items, ``keep_out/channels`` with 0 logic cells.

The design rules were not clean, though. Eighteen drivers of the tile banks'
write data (``wd_in``, one net to all eight banks, with pins up to 75 um up
the channels) ended at up to 339 ps of slew against the limit of 320 ps.
Run 004 fixes them.

Not checked here: the clock tree and hold repair, which are later stages.
Repair also times each clock gate's enable against the clock at the gate
ahead of its subtree, for the tree to come. There the enable of
``u_transform_gate.u_icg`` (from ``rst_n``) stays about 31 ps short, which
the ideal-clock report does not show. It needs a look once the tree is
built.
