Antwren-FRE clocking
====================

The engine has one clock pin, ``clk``. In the functional mode it carries
``clk_core`` at 888.9 ps, and the top divides it by two into ``clk_ctrl`` for
the AXI4-Lite slave and the register file. In the scan shift mode it carries
``clk_shift`` at 10 ns. All three are synchronous to each other, and no clock
in the design is asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - func
     - port ``clk``
     - 888.9 ps
     - the registers and SRAMs of the lanes and the combine, and the top's
       stations, shadows, sequencer, output formatting and divider
   * - ``clk_ctrl``
     - func
     - generated clock, divide by two, on the buffer after the divider flop
     - 1777.8 ps
     - the AXI4-Lite slave and the register file
   * - ``clk_shift``
     - shift
     - port ``clk``
     - 10 ns
     - all scan flops

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_ctrl``
   * - shift
     - 1
     - 1
     - ``clk_shift``

In shift, ``test_mode`` selects ``clk`` in place of the divider output. The
control flops then shift with the rest, and the SRAM wrappers hold their
macros idle. The clock gates are ``fre_clock_gate`` wrappers with the SE pin
on ``scan_en``, which opens them while the chains shift.

Divider and control phase
-------------------------

The divider is one ``clk_core`` flop that toggles every cycle. It runs through
both resets and loads phase 0 in the cycle in which the synchronised core
reset ends, so ``clk_ctrl`` rises at the end of the first, third, fifth...
cycle after it (the specification, section Resets). Loading the phase can only
keep the divider low for one extra cycle. At worst it stretches one low phase
of ``clk_ctrl`` to two ``clk`` cycles, and it cannot make a short pulse.

``ctrl_phase`` is a ``clk_core`` flop that is high in each ``clk`` cycle that
ends with a rising ``clk_ctrl`` edge. The AXI4-Lite fabric uses it to find the
control phase from outside.

Clock tree
----------

The ``clk`` pin is on the north edge above the lanes-combine channel. A spine
runs down that channel on M7 and splits in two steps, first at the middle of
the lane stack and then at the middle of each half, so that each of the four
ribs starts after the same 418 um of spine. The ribs run west on M6, along the
three channels between lanes and along the north strip, for 156 um each to the
lanes' clock ports at the middle of their north edges. The four lanes
therefore see the same spine and the same rib. The combine's clock port is at
the middle of its north edge and gets a short branch of the spine, which the
top pads to the lanes' port latency.

Each partition's tree is built from its clock port to one target latency, the
same for the lane and the combine. The SRAM clock pins are hung on the
register tree after it is built, at the point that puts them at the target.
A macro's clock pin is at the north end of its pin edge, about 80 um from the
band. Each pin channel therefore gets a leaf buffer near its north end.

In the top, each partition clock port is a sink with the partition's latency
behind it. The top's own leaves (stations, shadows, sequencer, register block
and output formatting) are padded to the partitions' clock-port latency plus
the target. A station therefore sees its clock at the same time as the
partition registers that it talks to.

Latency and skew
----------------

The budget below is for SS (0.63 V, 100 C). The stage delays are estimates
from the kit's buffer tables and wire resistance, and the figures of record
come from the clock tree reports of the routed runs.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Derivation
   * - ``clk`` pin to a partition clock port
     - about 200 ps
     - 418 um of spine and 156 um of rib, in four stages of about 150 um at
       about 50 ps each
   * - partition clock port to registers and SRAM clock pins
     - about 280 ps
     - about six stages of 45 to 50 ps (the trunk over the macros, two levels
       across the band, and the leaf clusters)
   * - total
     - about 480 ps
     -
   * - total with the 5% late derate
     - about 505 ps
     - against the limit of 595 ps, a margin of about 90 ps

The divider's clock pin taps the top's tree early, at about 280 ps. Its
clock-to-output and the generated clock's buffer add about 80 ps and the
control tree about three stages (140 ps), so the control flops see
``clk_ctrl`` at about 500 ps. That is level with the core leaves that they
exchange data with, and well under the limit of 714 ps on ``clk_ctrl``.

.. list-table::
   :header-rows: 1

   * - Skew
     - Limit
     - Budget
   * - inside a partition, SRAM clock pins included
     - 80 ps
     - the partition's tree
   * - between the partitions' clock ports
     -
     - 20 ps, from the symmetric spine and the padded combine branch
   * - across the hierarchy, the top's leaves included
     - 100 ps
     - 80 ps + 20 ps

The top's clock gates get their branches from the tree builder, which
balances them on placement estimates. On the clock stage's trial global
route one of them, the tile parameters' shadow gate, whose 518 registers
drive the shift ports of all four lanes across the die, came 59 ps after the
mean, and after routing some 100 ps. The clock stage therefore moves each
core-clock gate whose registers come more than 8 ps after the clock's mean
to an earlier net of its own tree. Early gates and the control clock's
gates are left alone: padding them as well put the control registers 70 ps
after the core's (run 010).

Uncertainty is 27 ps for setup and 8 ps for hold on all clocks. Timing
applies a 5% derate, early and late, on cells and nets, and 10% on instances
that have only a typical view (the SRAMs).

A boundary crossing has one register on each side and no added stage (the
specification, section Latencies). At SS a crossing from a station to a
partition register has ``889 - 27 - 100 = 762`` ps for the clock-to-output of
a scan flop (about 80 ps), up to about 300 um of repeated wire (about
240 ps) and the setup (about 35 ps), which leaves plenty of room. Hold is the harder side. A capture clock up to
100 ps late must be covered by the path's own minimum delay plus 8 ps, and the
hold repair that this needs counts against the limit of 10% of cell area for
hold buffers.

SRAM read
---------

The fakeram Liberty is typical only and gives 218 ps from clock to read data
and 50 ps of setup on the inputs. With the 10% derate these become 240 ps and
55 ps. All SRAM figures here are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Read path at SS
     - ps
   * - cycle
     - 888.9
   * - setup uncertainty
     - -27
   * - clock to read data, derated
     - -240
   * - read register setup (scan flop)
     - -35
   * - left for the bank select, the wire and the local skew
     - 587

The bank select picks one macro of a tile set's four, or one 32-bit point of a
corner-turn word, in two or three gate levels. The read register sits in the
band at the mouth of the pin channel, within about 40 um of ``rd_out`` in a
lane and up to about 125 um for the combine's upper accumulator pair. The
macro's clock pin and the register hang on the same local branch of the tree,
which keeps their skew well below the partition's 80 ps. The read and its bank
select fit one cycle with more than 300 ps to spare.

I/O timing reference
--------------------

The top's port budgets are the specification's limits:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``clk_core``
     - input
     - 356 ps
   * - ``s_axis_tready``
     - ``clk_core``
     - output
     - 356 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk_core``
     - output
     - 400 ps
   * - ``m_axis_tready``
     - ``clk_core``
     - input
     - 356 ps
   * - ``s_axil_*``
     - ``clk_ctrl``
     - input and output
     - 889 ps

A budget counts from the mean clock arrival at the top's own registers, not
from the ``clk`` pin. Pin timing cannot work here. With the top's port
registers at about 480 ps at SS, an ``m_axis`` output would have to be valid
``889 - 400 - 27 = 462`` ps after the pin edge, before its own register is
even clocked. Counted from the mean arrival, the same 462 ps start at the
register's clock and cover its clock-to-output and the route to the pin. The
constraints set this with the sign-off procedure ``at_mean_arrival``, which gives
each budget a reference pin at each corner once the tree is built. The
registers behind a port are kept within 44 ps (5% of the period) of their
mean arrival so that one budget holds for all of them.

The partitions' port budgets count the same way. A crossing between a station
and a partition register is one cycle, of which the partition keeps 356 ps
(40%) and gives 533 ps (60%) to the top, which has the longer wire. Inside the
die the top's padding delivers the arrival that these budgets assume.

The partitions' scan ports follow the top's scan pins, which are wired
straight to them. In the functional mode they take the data ports' split. In
the shift mode the top keeps 40% of the 10 ns period outside its pins and 20%
for its own scan wiring and the ``scan_en`` tree, so 6 ns lies outside a
partition's scan ports and 4 ns inside.

Chip integration must deliver the clocks of the neighbouring blocks (the
detector interface on the west, the frame writer on the east and the
AXI4-Lite fabric on the north) to their registers that face these ports at
the engine's I/O reference, at every corner. Any difference between a
neighbour's clock at its registers and that reference comes out of the
neighbour's share of the budget. The arrival grows from FF to SS, and a fixed
delay in the parent's tree will not match it at all corners. The parent's
tree should instead be balanced against the engine's I/O reference. The
reference is defined exactly, with its figure at each corner, in
:doc:`integration`, section Clock and I/O timing.

``ctrl_phase`` is timed on ``clk_core`` from the same reference. Its budget is
not among the specification's limits, and the top's constraints give it the
east stream's 400 ps because the fabric reads it in the same core cycle.
