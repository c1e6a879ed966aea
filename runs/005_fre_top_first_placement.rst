Run 005: first placement of the top
===================================

The top was taken from synthesis through placement for the first time, with
the partitions as placed abstracts. Each partition's abstract and its slow,
typical and fast timing views are written from its ``3_place`` checkpoint
into ``build/LEVEL/views/``, each view in a session of its own and from
constraints without driving cells. The top reads the abstracts and the slow
views.

Synthesis of the reworked top RTL meets the cycle (+11.9 ps, 11,003 cells,
5,244 flops). The two misses of the earlier top, 495 ps from
``s_axil_araddr`` to ``u_registers.s_axil_rdata`` and 318 ps on
``clk_ctrl``, are gone. After placement the worst ``clk_ctrl`` path
(``s_axil_rdata[8]``) has 257 ps to spare.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - As placed
   * - die
     - 420.39 x 560.52 um, 1.33:1
   * - lanes
     - R0 in one column at x = 13.824 um, south edges at 10.8 + 136.08 L um,
       channels of 11.88 um
   * - combine
     - R0 at (325.728, 159.84) um, 11.88 um east of the lanes, its centre
       0.54 um off the centre of the stack
   * - power grid
     - M1 and M2 rails, M7 straps 0.544 um wide every 10.8 um, M8 and M9
       straps 1.6 um wide every 21.6 um, supply pins on M9; the M7 straps
       land on the partitions' M6 straps
   * - pins
     - stream west, output east, AXI4-Lite, clock, resets and
       ``ctrl_phase`` north, scan south
   * - scan
     - 5,244 own flops in 14 chains of at most 375 (``scan_in[50]`` to
       ``[63]``), after the lanes' 40 and the combine's 10

The grid connects M6 to M7 and the rails to M7 at a cut pitch of 0.078 um
and M8 to M9 at 0.114 um, and both nets pass ``check_power_grid``. M8 and M9
get their resistance (8.4e-3 and 8.9e-3) by ``set_layer_rc``, since the
kit's wire values leave them out. The floorplan check passes all 16 items
on the top's ``3_place.def``, among them the 12 um channel limit, the lanes
in R0, the pin edges and the 64 chains.

Timing
------

The first run ended at -266.9 ps (TNS -1,593 ps). The worst paths run from
``scan_en`` into the partitions, which run 006 explains. Repair judged
that end out of reach and stopped early, which left two other paths
short:

.. code-block:: text

   u_status.tiles[15]$_DFF_P_/D                          -8.82 (VIOLATED)
   u_sequencer.g_lane[3].station_shift[117]$_DFF_P_/D    -8.41 (VIOLATED)

The first is the output tile counter, fed from ``u_output.tile_sent`` over
about 260 ps of buffered wire. The second is ``u_sequencer.start_set``,
which selects all 512 station registers of the lanes' shift vectors across
the die. Repair of the top now also closes the ends within reach
(``repair_reachable_ends`` in the top's settings). Both paths then meet with
room, +126.9 and +270.5 ps, and only ``scan_en`` into lanes 1 to 3 and the
combine is left.

.. list-table::
   :header-rows: 1

   * - Figure at SS, ideal clocks
     - First run
     - Reachable ends closed
     - High effort, newer RTL
   * - worst setup slack, layout constraints
     - -266.9 ps
     - -259.3 ps
     - -253.8 ps
   * - total negative slack
     - -1,593 ps
     - -637 ps, four ends, all ``scan_en``
     - -577 ps, four ends, all ``scan_en``
   * - worst setup slack, functional mode
     - not run
     - +75.0 ps
     - +31.4 ps (``s_axis_tvalid`` to ``s_axis_tready``)
   * - worst hold slack
     - +30.7 ps
     - +30.6 ps
     - +30.4 ps
   * - SLVT share of the top's cells
     - 5.1%
     - 5.4%
     - 5.5%
   * - utilization, partitions counted as macros
     - 72.7%
     - 72.6%
     - 72.7%
   * - top's own cells (without taps), area
     - not recorded
     - 15,778 cells, 2,807 um2
     - 16,026 cells, 2,829 um2 (4.2% of the free rows)

A later change of the top RTL (``fre_clock_reset.sv``, commit e353625)
moved the placement, and at the normal repair effort the stream handshake
then missed in both modes:

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by clk_core)
   Endpoint: u_receiver.s_axis_tready$_DFF_P_
     356.00  356.00 v input external delay
     ... 4 buffers to (153, 409) um, 7 gates, 2 buffers back west ...
             849.17   data arrival time
             821.81   data required time
             -27.37   slack (VIOLATED)

The register sits at the west edge next to its pins, but part of the logic
between them was placed 150 um east, in the channel above lane 2, beside
other loads of the same nets. The top's placement stage now runs at high
effort (50 s for the stage), which brings this path to +31.4 ps. At the
normal effort the handshake ran about 280 um out and 230 um back within the
506 ps left after its input budget, so it stays the path to watch as the
top RTL changes.

The functional mode was timed from ``constraints/fre_top.func.sdc`` on the
same placed database, with ``scan_en`` held low.

Not checked: the top's clock tree, hold repair, routing and sign-off. The
placer keeps the top's cells near the partition pins they serve, mostly in
the channels and the strips, and puts the registers and the AXI4-Lite slave
wherever their nets pull them. It does not hold them to the east column,
and a few cells land south of the combine, where the floorplan plans none.
