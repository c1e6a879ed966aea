Run 003: combine placed at TW_BITS 14
=====================================

The combine was synthesized and placed again at TW_BITS 14 with 10 scan
chains, with the flow as committed and the constraints of
``constraints/fre_combine.sdc`` (scan flops, 36 clock gates, derates,
uncertainty, ideal clocks). Synthesis gave 16,676 cells and 3,660 flops,
with a worst slack of -63.4 ps before repair.

The combine meets the core cycle with room. The worst path runs from the
accumulator's valid pipeline to its bin counter:

.. code-block:: text

   Startpoint: u_accumulate.valid_q[1]$_SDFF_PP0_
   Endpoint: u_accumulate.bin_next[9]$_DFFE_PP_
              57.06   slack (MET)

The twiddle products of the inverse transform follow at +70.6 ps
(``g_stage[1]``, ``cosine_plus_sine[2]`` to ``re_sum[18]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - TW_BITS 12 (earlier run)
     - TW_BITS 14
   * - worst setup slack at SS
     - +27.0 ps
     - +57.1 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack
     - +25.8 ps
     - +27.9 ps
   * - SLVT share of the cells
     - 11.4%
     - 16.1%
   * - utilization (cells, taps, macros)
     - --
     - 52.6%
   * - cells (without taps and macros), area
     - --
     - 18,086 cells, 2,830 um2

The floorplan check passes all 16 items on ``3_place.def``, with no logic
cell in the two pin channels (earlier runs left 52 there).

Not checked here: the clock tree and hold repair. With the clock at the
gate taken ahead of its subtree, the enable of ``u_accumulate.u_data_gate``
stays about 14 ps short in repair's estimate, which needs a look after the
tree is built.
