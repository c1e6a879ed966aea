Run 009: lane and combine routed and signed off
===============================================

Both partitions were taken from their sources to GDS with the stages after
placement (clock tree, global and detailed route, ECO, fill) and run whole
through the sign-off command, first at commit 93ef8a1 and last at d709648.
Each layout takes about two minutes on four threads; each whole sign-off
run about 17 minutes.

First runs
----------

The lane failed two checks at 93ef8a1, the combine none.

.. code-block:: text

   FAIL  ir    drop/VDD: 0.55886 % (at most 0.5), 3.91 mV at sram_clock_leaf_1 (266.382, 115.29)
               drop/VSS: 0.88686 % (at most 0.5), 6.21 mV at sram_clock_pad_1_07223 (266.274, 115.56)
   FAIL  drc   rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'

The drop sat at the weight table's clock leaf and its three x12 pads, east
of the macro. The rows there begin past the macro halo, and the first M5
strap pair over them lies 4.6 um further east, so the buffers drew their
current along that length of M2 rail (1.3 mV a um on VSS next to them).
Moving the leaf and pads onto the nearest strap pair over full rows, and
making the pads x4 delay buffers, moved the worst point to a tree buffer in
the same rows (3.8 mV). The lane's M5 straps then went from 5.4 um to
2.7 um, which halves the length of rail that feeds any cell. The combine,
whose rows beside its macros hold no large clock buffers, kept 5.4 um.

The two DRC markers were router patches on M1 beside the cells' V0. Signal
routing now starts on M2, as in the kit's own flow, and no marker remains.

Flat timing (scripts/flat_timing.tcl) on the first routed top then showed
that the partitions' scan ports carried the top's own budgets, with no room
for the top's scan wiring. They were derived from the top's at d709648 (see
the clock plan), and both partitions were built and signed off again.

Last runs
---------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, d709648)
     - Lane
     - Combine
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - setup slack, worst mode and corner
     - +7.7 ps (func SS)
     - +23.1 ps (func SS)
   * - hold slack, worst mode and corner
     - +12.9 ps (FF)
     - +14.2 ps (FF)
   * - mean clock arrival at the registers, SS
     - 277.3 ps
     - 282.1 ps
   * - clock skew, SRAM clock pins included
     - 40.5 ps
     - 26.5 ps
   * - static IR drop (limit 0.5%)
     - 0.31%
     - 0.32%
   * - power on the workload
     - 63.0 mW
     - 29.5 mW
   * - cells after routing
     - 23,980
     - 19,534
   * - utilization (target 52% and 54%)
     - 51.1%
     - 53.4%
   * - hold buffers (own script, under 10% of cell area)
     - 1,799, 4.6%
     - 1,406, 4.1%
   * - SLVT share (own script, at most 28%)
     - 14.4%
     - 11.9%

runs/signoff/ holds the console output of both runs, and runs/signoff.csv
their figures. The mutant groups left three survivors in the lane and four
in the combine, listed with their reasons in the verification plan.
