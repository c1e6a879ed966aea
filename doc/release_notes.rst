Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of the Antwren-FRE to chip integration:
the routed lane, combine partition and top in ASAP7, with the views that
``make handoff`` builds from them. Its layouts and figures are those of run
011 (runs/011_clean_build_grid_and_port_skew.rst). The design is **not
signed off**: the open items below stand in signoff/pending with their
figures.

Contents of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes these views into ``build/handoff/`` with a manifest
(file, level, corner or mode, commit, SHA-256). None of them is committed;
:doc:`integration`, section Building the hand-off, lists them in full.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS, the top's with both partitions merged in
     - fre_lane, fre_combine, fre_top
     -
   * - LEF abstract
     - all three
     -
   * - Liberty, one session a corner, without driving cells
     - all three
     - SS, TT, FF
   * - routed netlist without fill cells
     - all three
     -
   * - SPEF
     - all three
     - SS, TT, FF (one set of extraction rules, so the three are equal)
   * - constraints as the sign-off runs read them
     - all three
     - func, shift
   * - flat timing and clock-tree reports of the top
     - fre_top with its partitions
     - SS and FF, func and shift

Known limits
~~~~~~~~~~~~

- The SRAMs have only a typical timing view, derated by 10% at SS and FF,
  and no layout: they are black boxes in the GDS, and integration supplies
  them. Figures that rest on them are estimates.
- DRC runs on a sample of windows at the top, as the sign-off command does
  at that size, and ASAP7 has no LVS deck: LVS traces the GDS's metal and
  vias to the cells' pins without extracting devices.
- Power and static drop take the workload's activity without glitches.
- The feed points of the top's supply stand for the parent's bumps, on a
  fixed lattice (:doc:`floorplan`, section Power grid and IR drop).
- The three SPEF files of a level are one extraction.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - skew across the hierarchy, flat timing at SS
     - 114.7 ps (87.6 ps at FF)
     - 100 ps
   * - lane port budgets in their four positions, flat timing
     - outside setup short by up to 53.0 ps (lane 3's scan_in) and 37.8 ps
       (lane 0's weight bus, 19 ports); outside hold short by 1.2 ps at FF
       (lane 0's scan_in[0])
     - 533 ps outside, 356 ps inside
   * - the top's static IR drop on VDD, sign-off
     - 1.508% (10.6 mV) at the west strip's input registers
     - 1.5%

   * - the top's slew at SS and the port buffer of ``ctrl_rst_n``, sign-off
     - 3 pins at up to 367.5 ps; no buffer
     - 320 ps; a buffer at every switching port

The top's whole sign-off run of run 011 had not finished its clocks,
routing and DRC groups when this release was written;
runs/signoff/fre_top.txt holds its output as far as it went. The lane and
the combine pass the release bars; the top's release run was not made.
