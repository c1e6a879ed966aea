Run 011: clean build, the top's grid, port skew and the set gates
====================================================================

Run 011 rebuilt every level from a clean checkout with an empty build folder
and then worked on the two misses of run 010's top sign-off: static IR drop
and port skew. Candidate grids were judged on the placed top with the flow's
own drop analysis, and each layout change was built to GDS before the whole
sign-off runs of the final layout.

Clean build
-----------

The first clean build stopped in the top's clock stage, which read the
partitions' typical clock-port latency while its rule named only the slow
and fast views (fixed in 19162ce). The next one finished, but its top
differed from run 010's (setup +1.1 ps and 9,408 hold buffers, against
+21.9 ps and 9,032): a clean build placed the top on the partitions' placed
views, while an incremental one read the routed views that a later rule had
copied over them. The top now reads the routed views in every stage and
nothing is copied (131ec95); a clean build then gives run 010's top exactly.

Drop analysis in the flow
-------------------------

Sign-off's ``ir`` group counts the partitions at the power of their own runs
only in a whole run (with ``--only`` it counts the top's own 5.1 mW). The
flow's own analysis now reads what sign-off reads: the feed points of the
sign-off configuration, the kit's resistances with 0.401 ohm a square on M7
to M9, and each partition at its run's power (63.2 mW a lane, 29.6 mW the
combine). Run in the router, it read 3.1 mV at u_lane2's VSS pins on run
010's layout, where sign-off had read 12.6 mV; run in OpenROAD it read
12.59 mV and 1.80%, as sign-off did. ``make top-ir`` therefore runs it in
OpenROAD (tools/README.rst), about 12 minutes a net.

The feed points are kept as a fixed lattice in the specification and in
scripts/power_sources.py: 220 a rail, every 50 um along the M9 straps at
x = 7.92 + 21.6k um (VDD) and 4.32 + 21.6k um (VSS). Straps added between
those columns bring no feed point.

Grids compared on the placed top (worst drop of each net, flow analysis with
the timer's default activity for the top's own cells):

.. list-table::
   :header-rows: 1

   * - Grid above M6
     - VDD lanes
     - VDD top cells
     - VSS lanes
     - VSS top cells
   * - run 010: M7 10.8 um, M8 10.8 um, M9 21.6 um
     - 10.78 mV
     - 9.14 mV
     - 12.59 mV
     - 10.42 mV
   * - M9 at 10.8 um
     - 10.36 mV
     - 8.91 mV
     - 12.02 mV
     - 10.21 mV
   * - M7 at 5.4 um over the partitions (macro grid, halo 1.08 um)
     - 9.96 mV
     - 8.68 mV
     - 10.17 mV
     - 236 mV (a row cut off)
   * - the same with M9 at 10.8 um
     - 9.56 mV
     - 8.29 mV
     - 9.63 mV
     - 236 mV (a row cut off)
   * - the same with no halo
     - 9.55 mV
     - 8.44 mV
     - 9.62 mV
     - 9.32 mV
   * - M7 at 5.4 um everywhere, M9 at 10.8 um
     - 8.06 mV
     - 6.63 mV
     - 9.36 mV
     - 6.78 mV
   * - M7 at 5.4 um over the partitions, M8 at 6.0 um, M9 at 10.8 um
     - 6.82 mV
     - 7.17 mV
     - 6.79 mV
     - 9.11 mV
   * - M7 at 5.4 um everywhere, M8 at 6.0 um, M9 at 10.8 um
     - 4.83 mV
     - 5.72 mV
     - 6.65 mV
     - 6.23 mV

The macro grid's halo of 1.08 um cut the regular M7 straps short of the
first row beside a lane, whose VSS rail was then fed from afar (236 mV on
one repair buffer); with no halo the straps reach it. The chosen grid is the
seventh row, which leaves the top's channels as they were for its signal
routes, with one more M7 pair at the die's east edge, where the output
stage's port buffers dropped 9.1 mV on VSS 6 um from the last pair. M8 at
6.0 um keeps the kit's least spacing (1 um) for a 2 um wire. Figures of the
routed top and of sign-off are at the end.

Port skew
---------

Sign-off failed run 010's top on one port register at FF: u_output.tile_sent
44.7 ps after the mean against 44.4 ps (5% of the period). The flow read the
same register 32.8 ps after the mean at FF; sign-off's own extraction puts
the registers at the die's edges later still. The port registers are now
found by query (registers that a data input reaches or that drive an output,
272 of them, as sign-off counts them). Four changes were tried, each on a
layout of its own:

1. At the clock stage, the leaf buffers of late port registers moved to
   earlier nets of the tree (tolerance 10 ps at SS): the flow's worst went
   from 32.8 to 29.2 ps at FF. With a tolerance of 3 ps a register of the
   tile parameters came 41 ps late after routing.
2. At the clock stage, each late port register's own clock pin moved: 25
   registers moved, and after routing the output registers came 44.9 ps
   late at FF, since the trial global route underestimates the long taps.
3. After routing, a stage moved each late register to a buffer of its own fed
   from an ancestor of its leaf; far ancestors loaded the upper tree (97.7
   ps), and near ones alone (within 30 um) still made the worst register
   later (38.1 to 48.4 ps) on the final grid.
4. A tighter skew bound for the tree builder (20 ps for 40): port registers
   within 15 ps at FF except one at 58 ps, the mean arrival 14 ps later
   (insertion), and setup -8.5 ps.

None was kept. Each layout change moves the registers at the die's edges by
some 20 ps either way, and the last layouts read between 21 and 38 ps at FF
in the flow. The figure of record is the final sign-off run's, below.

The set gates and the gated branches
-----------------------------------

The first layout with the new grid missed setup by 4.4 ps at SS on
s_axis_tuser[0] to the enable of a set gate of the tile parameters. The
placer had put both set gates in the spine channel, beside their 515
registers and 315 um from their port, and the gate balancing had then moved
their clock pins earlier, which takes the same time from the enable. Three
changes were built:

.. list-table::
   :header-rows: 1

   * - Change
     - Top setup / hold (flow, SS / FF)
     - Flat insertion (SS)
     - Flat skew (SS / FF)
     - Kept
   * - grid alone
     - -4.4 / +12.2 ps
     - not run
     - not run
     - no
   * - gates with a port-driven enable held by that edge's pins
     - +14.1 / +12.9 ps
     - 612.9 ps
     - 123.8 / 118.3 ps
     - no
   * - a gate moves earlier only as far as its enable's setup slack allows
       (less 30 ps)
     - +10.3 / +3.6 ps
     - 585.0 ps
     - 114.7 / 87.6 ps
     - yes
   * - the same, with the late control-clock gates moved too
     - +0.5 / +13.9 ps
     - 585.7 ps (control 729.7 ps)
     - 199.7 / 133.7 ps
     - no

Held by the west pins, the set gates' branches reach their registers some
50 ps late, and no net of the tree is early enough there to move them back
(the tree's root and its pads are at the north edge): the core clock's
insertion went over 595 ps. Moving the control clock's late gates put the
control registers 100 ps after the core's, as in run 010. The kept change
leaves the set gates where the placer puts them and holds their clock pins
back; the worst skew across the hierarchy is then between the control
registers of the register file's byte gates (up to 590 ps at SS) and the
earliest core registers (476 ps).

The layout with the gates held at the pins also moved a scan chain's south
pin onto scan_en's, which global routing refused (GRT-0080):
scan_stitch.tcl now moves a pin placed by location along the edge to the
nearest free track. The partitions' pins are unchanged by it.

Results
-------

``make signoff`` ran in a clean checkout with an empty build folder at
aff3a47. It built every level to GDS and ran the partitions' whole sign-off
runs with ``--record``; the partitions' inputs are the same at the final
commit, and their layouts are byte for byte those of run 010. The top was
then laid out again in that folder at 7e44a58 (layout of b567062) and run
whole. The own scripts ran on the same layouts in the working build folder.

.. code-block:: text

   SIGNOFF PASS fre_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_combine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_combine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS fre_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   FAIL  ir           1 of 2 items passed, 4980 s
           fail drop/VDD: 1.5079 % (at most 1.5), 10.6 mV at clkbuf_11_0__f_clk (10.854, 290.25)
   FAIL  electrical   10 of 13 items passed, 5350 s
           fail slew/func/SS: 3 pins over; worst u_channel.combine_spec[117]$_DFF_P_/D 0.3675 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ctrl_rst_n
   PASS  slack        36 of 36 items passed, 5351 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - top drop, VDD / VSS (sign-off)
     - 1.72% / 1.80%
     - 1.51% / passes
   * - lanes' pins, VDD / VSS (flow analysis)
     - 10.78 / 12.59 mV
     - 6.82 / 6.79 mV
   * - top setup / hold (flow, SS / FF)
     - +21.9 / +13.9 ps
     - +10.3 / +3.6 ps
   * - worst port register off the mean (flow, SS / FF)
     - 28.9 / 32.8 ps
     - 29.4 / 22.6 ps
   * - the top's hold buffers
     - 9,032 (18.2%)
     - 8,593 (17.9%)
   * - flat insertion, ``clk_core`` at SS
     - 594.1 ps
     - 585.0 ps
   * - flat skew across the hierarchy, SS / FF
     - 74.8 / 82.0 ps
     - 114.7 / 87.6 ps
   * - hold buffers over the whole design
     - 6.81%
     - 6.74%

The VDD drop at the west strip comes from the input registers and
stations, which the workload keeps busy with the 128-bit stream. The flow's
analysis takes the timer's default activity and reads 5.0 mV there, so it
missed this hot spot; the lanes' pins, which it does see, dropped from
12.6 mV to 6.8 mV as predicted. The next change is an M7 pair between the
two that feed the west strip (x = 2.16 and 12.96 um).

The electrical group failed on three slew ends at SS on one repair buffer's
net in the channel and on the missing port buffer of ``ctrl_rst_n``, which
run 010's trial with M9 at 10.8 um had shown too. The top's clocks, routing
and DRC groups had not finished when the results were committed;
runs/signoff/fre_top.txt holds the console output up to then.
