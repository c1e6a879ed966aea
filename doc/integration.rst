Antwren-FRE integration notes
=============================

The engine goes to chip integration as one hard block, ``fre_top``, which
contains four placed copies of ``fre_lane`` and one of ``fre_combine``. It
sits in the scan-head processor between the detector interface on the west and
the frame writer on the east, with the AXI4-Lite fabric, the clock and the
resets on the north and scan on the south. Its outline, pins and layers are
given in :doc:`floorplan`, and its ports and registers in :doc:`interface`.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Per
   * - GDS
     - ``fre_lane``, ``fre_combine``, and ``fre_top`` merged with both
     - level
   * - LEF abstract
     - all three
     - level
   * - Liberty timing model
     - all three
     - corner (SS, TT, FF)
   * - netlist after routing
     - all three
     - level
   * - SPEF
     - all three
     - corner
   * - SDC
     - all three
     - mode (func, shift)
   * - clock-port latency
     - ``fre_lane``, ``fre_combine``
     - corner
   * - port budgets
     - all three (the partitions' in their SDC, the top's in :doc:`clocking`)
     - mode
   * - flat timing and clock tree reports
     - ``fre_top`` with both partitions in place
     - mode and corner

Each Liberty view is written in a session with a single corner loaded, from an
SDC that puts no driving cell on the clock port. A driving cell there would be
counted into each arc of the model, and with several corners loaded each
view would get the slow clock-to-output.

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes every view of the table above from the routed
databases in ``build/`` into ``build/handoff/``, one folder a kind. None of
them is committed. It depends on the layout stages like any other target, so
on a tree whose levels are already routed it reruns none of them and takes
about four minutes, most of them for flat timing.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Source
   * - ``gds/``
     - ``LEVEL.gds``
     - the flow's GDS of each level, the top's with both partitions' GDS
       merged in
   * - ``lef/``
     - ``LEVEL.lef``
     - the abstract script on each level's final database, with the metal
       and cuts that the level's GDS draws past its outline added as
       blockages
   * - ``lib/``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
       (SS, TT, FF)
     - one session a corner, the top with the partitions' views of the
       same corner
   * - ``netlist/``
     - ``LEVEL.v``
     - the routed DEF, without fill cells
   * - ``spef/``
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the extraction after fill
   * - ``sdc/``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints, read on the routed level and written out
   * - ``reports/``
     - clock-port latency of each partition at each corner, and the top's
       clock tree and flat timing at SS and FF in both modes
     - the partitions' final views, ``make top-clock`` and ``make
       flat-timing``

``MANIFEST.tsv`` lists each file with its view, level, corner or mode, the
git commit of the sources (marked ``-dirty`` when tracked files were
changed), its SHA-256 sum, its size and a short count of what it contains.
Before writing it, ``scripts/handoff_manifest.py`` reads every file and
stops the hand-off if one is missing or empty, if a Liberty view lacks the
``clk`` pin or setup, hold and clock-to-output arcs, if the signal pins of a
level's LEF, Liberty views and netlist differ in number, if a SPEF has no
nets, if a netlist still holds fill cells, or if the top's GDS does not place
four lanes and one combine with their own layouts.

Some views need a word of explanation:

* The kit has one set of extraction rules, so the three SPEF files of a
  level hold the same extraction and have the same sum.
* The TT views read the kit's TT cell libraries. The SRAMs have a typical
  view only, which serves at every corner with the derates in the
  constraints.
* The constraints in ``constraints/`` source the sign-off helper and take
  each port budget's reference register from the clock tree. The hand-off SDC
  is the result on the routed level with SS and FF loaded, so it stands
  alone. Sign-off picks the reference register at each corner apart. On the
  layouts of run 010 that moved the worst functional setup slack at SS by
  0.3 ps in the lane and 0.5 ps in the top.
* The abstracts block each routing layer over the whole outline except for
  windows at the signal pins. The top's supply pins are its M9 straps, which
  lie under that blockage, as the partitions' M6 supply pins do in the
  abstracts that the top was built with.
* Each level's layout reaches past its outline on the north and south
  edges: the rails on M1 and M2 by 9 nm, and the power grid's via stacks on
  those rails, whose pads stand up to 19 nm out on M3, 12 nm on M4, 23 nm
  (partitions) or 27 nm (top) on M5 to M7, and whose cuts stand 9 to 16 nm
  out; the top's M9 straps end 9 nm out. Every such piece is a blockage of
  its own in the level's abstract, so a parent's router keeps its spacing
  from it. A parent that abuts the top's north or south edge must allow for
  it.
* The power grid's M3 via pads are drawn 38 nm tall (a stage after routing,
  flow/pad_eco.tcl), so that their sides are long edges in the kit's rules
  and the least spacing of 18 nm holds beside them; their top and bottom
  edges keep 25 nm from any line end. A parent that routes M3 near a
  level's edge sees them in the abstract.
* The SRAMs have no layout in the kit and stay empty cells in the GDS. Their
  layouts must be merged in by the integration flow.
* The flat timing reports carry their own verdict line. A run that fails,
  as the hold and port budget runs listed among the design's open items do
  today, is handed off with that verdict. A run that ends without a verdict
  stops the hand-off.

Clock and I/O timing
--------------------

The ``clk`` pin takes ``clk_core`` (888.9 ps) in the functional mode and
``clk_shift`` (10 ns) in the shift mode. The clock must keep running through
each reset, because all resets are synchronous and the divider sets its phase
at the core reset's release.

The top's port budgets count from the engine's I/O reference, not from the
``clk`` pin (derived in :doc:`clocking`, section I/O timing reference). At
each corner and for each clock, the reference is the clock arrival at the top
register nearest the mean arrival over the top's own registers on that clock,
each taken midway between its early and late arrival. The partitions'
registers and the SRAMs are not counted. The constraints set the reference
with ``at_mean_arrival``, and flat timing makes the same choice with the
partitions in place (:doc:`timing_flat`, section Differences from sign-off).
This is a requirement on the parent:

* The detector interface, the frame writer and the AXI4-Lite fabric must get
  the clock at their registers that face the engine's ports at the I/O
  reference of the port's clock, at every corner. Any difference between a
  neighbour's clock at its registers and that reference comes out of the
  neighbour's share of the budget.
* The AXI4-Lite ports work on ``clk_ctrl``, which the fabric does not
  receive. The fabric clocks its AXI4-Lite registers with ``clk`` and enables
  them with ``ctrl_phase``, so they take and change data only at the ``clk``
  edges at which ``clk_ctrl`` rises.

For example, if the detector interface's registers get ``clk`` 20 ps after
the ``clk_core`` reference, their data leaves 20 ps late and has 336 ps, not
356 ps, to reach ``s_axis_tdata``. If they get it 20 ps early, their data
may change 20 ps before the reference, and their path must add those 20 ps
of delay to meet the engine's minimum input delay of 0.

The table below gives the figures of release 1.5, from flat timing of the
layouts of run 019 (commit 21b2f7a) and from the partitions' routed views of
the same layouts. The I/O reference lies within 0.7 ps of release 1.4's at
every corner and clock (release 1.4: 482.2 / 382.6 / 330.7 ps on
``clk_core`` at SS / TT / FF), so the interface's timing is unchanged. The
arrival of a neighbour's clock is set against the I/O reference. The mean
over the top's port registers is given for comparison only, and the
sign-off keeps each port register within 44.4 ps (5% of the period) of the
mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - I/O reference, ``clk_core`` (func)
     - 481.8 ps
     - 382.0 ps
     - 330.0 ps
   * - I/O reference, ``clk_ctrl`` (func)
     - 476.9 ps
     - 364.0 ps
     - 303.0 ps
   * - I/O reference, ``clk_shift`` (shift)
     - 483.1 ps
     - 382.1 ps
     - 329.3 ps
   * - mean ``clk_core`` arrival at the top's 271 port registers
     - 476.7 ps
     - 378.0 ps
     - 326.8 ps
   * - ``fre_lane`` clock-port latency, mean over its registers, at the
       design slew
     - 279.0 ps
     - 212.2 ps
     - 175.9 ps
   * - ``fre_combine`` clock-port latency, mean over its registers, at
       the design slew
     - 276.8 ps
     - 213.0 ps
     - 179.4 ps

Partition clock ports
---------------------

Each partition's timing views carry its clock-port latency, the mean clock
arrival at its registers counted from its ``clk`` port. That latency depends
on the edge that the top brings the port. The latency is therefore taken at
a design slew on the clock port, one per partition and corner, and flat
timing fails if the top delivers a slower edge at any copy. The top's tree
keeps each pin within 80% of it on its trial global route: a repeater in
each lane's channel drives the lane's pin, and each rib driver's size is
chosen among those that do. The views' clock arcs
are tables over the clock pin's transition, so the top's timer and sign-off
read them at the real slew in any case. Release 1.3 took the latency with an
ideal edge (260.8 ps for the lane at SS), and the top's clock reports then put
the lanes' registers 16 to 17 ps earlier than flat timing did.

.. list-table:: Design clock-port slew and clock-port latency (mean over the registers), routed partitions of releases 1.3 to 1.5
   :header-rows: 1

   * - Partition
     - Corner
     - Design slew
     - Latency at that slew
     - Latency with an ideal edge
   * - ``fre_lane``
     - SS / TT / FF
     - 110 / 100 / 100 ps
     - 279.0 / 212.2 / 175.9 ps
     - 260.8 / 199.3 / 166.7 ps
   * - ``fre_combine``
     - SS / TT / FF
     - 35 / 25 / 25 ps
     - 276.8 / 213.0 / 179.4 ps
     - 267.8 / 207.2 / 175.0 ps

Each design slew was set as the next 5 ps step at least 2 ps above the worst
copy's slew in flat timing of run 017's layouts, when each lane's rib drove
its pin from the spine (lane 2 at 106.1 ps at SS; the combine 28.1 ps). In
release 1.5's layout (run 019) the lanes' pins read 34.0 to 45.4 ps in flat
timing, the most at SS (lane 2), and the combine's 26.8 ps at SS and 20.9 ps
at TT, against 35 and 25 ps. The lane's values stay at 110 / 100 / 100 ps:
at its pins' real edge the lane's registers come 7 to 9 ps before the
latency above at SS (the lane's mean register arrival is 268.7 ps at 30 ps
and 273.5 ps at 60 ps, ``make clock-port-slew``), and the top's balance
allows for that (flow/fre_top.tcl, ``root_lead``). Values taken at the real
edge moved the top's budget views and placement, and its hold buffers missed
their target in four trial layouts (run 019). Flat timing reads the slew
at the copy's first clock cell, about 2 ps past the port's own wire. The
values are ``CLOCK_PORT_SLEW_<level>_<corner>`` in ``mk/backend.mk``.

Resets
------

Both resets are active low and are synchronised inside, so they may be
asserted and released without regard to ``clk``. What each reset
clears and what the ports show are given in :doc:`interface`, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Use
   * - ``core_rst_n``
     - 8 ``clk`` cycles
     - at power-up, and to abandon all tiles held in the engine
   * - ``ctrl_rst_n``
     - 8 ``clk`` cycles
     - to reset the AXI4-Lite slave and the registers while the streams go on
   * - both at once
     - 8 ``clk`` cycles
     - acts as ``core_rst_n``

The first AXI4-Lite access may start in the first cycle after the readies
rise. The weight tables are SRAMs, which no reset clears. After power-up
software writes all 256 words of each lane's table (through WT_DATA0 to
WT_DATA3 and WT_COMMIT, 1,024 commits in all), then the shift vectors and
PARAM, and sets CTRL.ENABLE last. The tables keep their contents through
either reset, while PARAM, the shift vectors and ENABLE return to 0.

Scan
----

The shift mode has ``scan_en`` and ``test_mode`` both at 1 and ``clk`` at
10 ns. ``test_mode`` also holds the SRAMs idle and runs the control flops
on ``clk``. The scan ports are ``TOP_SCAN_CHAINS`` (64) bits wide, ordered
from bit 0 as the interface lists them, and no chain leaves its partition or
holds more than 500 flops.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains of
     - Count
     - Longest chain
   * - 9:0, 19:10, 29:20, 39:30
     - lanes 0, 1, 2, 3
     - 10 each
     - 369 flops
   * - 49:40
     - the combine
     - 10
     - 366 flops
   * - 63:50
     - the top
     - 14
     - 375 flops

The counts come from the first synthesis (lane 3,628 flops, combine 3,619,
top 5,220), at 400 flops a chain so that a fifth of the 500-flop limit is
spare. The longest chains are those of the routed layouts of runs 012 (the
partitions) and 014 (the top), from the scan stitch reports (``build/LEVEL/reports/scan_chains.txt``).

Power
-----

The engine has one supply, VDD and VSS, with no power domains. Its supply pins
are the top's M9 straps, and the parent feeds them at bumps that we take as a
fixed lattice of feed points: every 50 um along the M9 straps at
x = 7.92 + 21.6k um (VDD) and x = 4.32 + 21.6k um (VSS), 220 a rail. The
lattice stands for the parent's bumps, so it stays as it is whatever straps
the top's grid has between those columns. The engine's own static
drop is budgeted at 2% of the supply from those points (0.5% inside a
partition and 1.5% in the top, derived in :doc:`floorplan`). The parent's drop
up to the feed points is outside that budget.

The IR budget assumes 1.4 mW for each fakeram_256x128 and 0.8 mW for each
fakeram_256x64, 68.8 mW of macro power in the die. On the workload's
activity, the sign-off runs of run 012 give these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Static drop
     - Limit
   * - fre_lane
     - 63.2 mW
     - 0.33%
     - 0.5%
   * - fre_combine
     - 29.6 mW
     - 0.33%
     - 0.5%
   * - fre_top, with its partitions
     - 288 mW
     - 0.97% on VDD and on VSS, at the lanes' supply pins
     - 1.5%

Budgets outside the limits
--------------------------

Some budgets are not among the specification's limits and are set in the
constraints. Apart from the asynchronous resets, they count from the mean
clock arrival at the port registers like the others.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``ctrl_phase``
     - func
     - output 400 ps on ``clk_core``
   * - ``core_rst_n``, ``ctrl_rst_n``
     - func, shift
     - asynchronous, the wire to the first synchroniser stage within 888.9 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift
     - 4,000 ps each way on ``clk_shift``
   * - ``scan_out``
     - func
     - not sampled, no outside delay
   * - lane and combine ports
     - func
     - 533 ps outside the partition, 356 ps inside
