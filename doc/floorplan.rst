Antwren-FRE floorplan
=====================

The four lanes stand in one column on the west side of the die, all in R0,
and the combine sits east of that column, centred on its height. Data enters
on the west edge, crosses the lanes from west to east, turns into the channel
between the lanes and the combine, and leaves the combine and the die on the
east edge. AXI4-Lite and the clock enter on the north edge, scan on the south.
The top's own cells fill the strips and channels around the partitions.

The die is 420.3 x 560.5 um (420.336 x 560.52 um, 235,606.7 um2), an aspect
ratio of 1.33:1. The outline of RTL freeze was one site wider (420.39 um,
235,637.003 um2), just over the die-area goal of 235,637 um2; the east strip
gave up that site in run 014. The sizes below are
derived from the planned cell counts at about 0.17 um2 a cell. The cell areas
in this document are therefore estimates until the first synthesis of each
level replaces them. Macro areas come from the fakeram LEF (fakeram_256x128 is
16.72 x 84 um, fakeram_256x64 is 16.72 x 42 um, both with all pins on the
west edge on M4 and obstructions on M1 to M4 over the whole macro).

Utilization is the share of a partition's core that standard cells, taps and
macros take after clock tree synthesis and repair. The core fills the
partition's outline.

Partition sizes
---------------

.. list-table::
   :header-rows: 1

   * - Partition
     - Macros
     - Macro area (um2)
     - Cell area, estimate (um2)
     - Utilization
     - Area needed (um2)
     - Outline (um)
   * - ``fre_lane``
     - 11 x 256x128
     - 15,449
     - 4,000 (24,000 cells)
     - 52%
     - 37,400
     - 300 x 124.2
   * - ``fre_combine``
     - 4 x 256x128, 2 x 256x64
     - 7,022
     - 3,200 (19,000 cells)
     - 54%
     - 18,930
     - 80.4 x 235.44

The width of each partition comes from its macro arrangement, and the height
follows from the area. Heights are whole rows of 0.27 um (460 rows for the
lane, 872 for the combine), and widths are snapped to the 0.054 um site by the
floorplan script. At these outlines the lane sits at 52.2% and the combine at
54.0%.

Lane
----

The eleven macros stand in one row along the lane's north edge, in data-flow
order from the west: the eight tile banks (set 0, then set 1), the two
corner-turn banks and the weight table. The tile and corner-turn banks form
five mirrored pairs. In a pair the west macro is in MY and the east macro in
R0, and their pin edges face each other across a shared pin channel of
14.04 um. Neighbouring pairs stand back to back with a 2.16 um gap, which
takes the vias of the power straps and no rows. The weight table is alone in
MY and faces east into a channel of the same width, towards the rotator.

Only R0 and MY are used. Both keep the read data at the south end of the pin
edge (``rd_out`` spans the lowest 37 um), next to the logic band, while the
address, enables and clock sit at the north end. MX or R180 would put the read
data 80 um away from the band.

A fakeram_256x128 has 267 signal pins, and a pair sends 534 nets through its
channel to the band below. A 14.04 um channel offers 390 vertical tracks on M3
and 292 on M5, so those nets take 78% of them. M5 and M6 over the macros
(which block M1 to M4 only) take the overflow, the north ports and the clock.
The channels are closed to placement except for repair and clock buffers, to
keep the routes at their mouths clear.

.. code-block:: text

   row = 5 x (16.72 + 14.04 + 16.72 + 2.16) + 16.72 + 14.04 = 279 um

We take the lane 300 um wide (5,556 sites) and not 279 um. The wider lane
keeps the stack of four low (see Die), and the 21 um east of the row holds the
rotation and weight logic beside the weight table. The height is
``37,400 / 300 = 124.7`` um, rounded to 124.2 um (460 rows) so that the lane
pitch of the die comes out in whole 2.16 um steps.

The row sits on the north edge, so the logic band under it is
``124.2 - 84 = 40.2`` um high, and rows stop 1.08 um short of the macros. The
band and the strip east of the row give about 13,800 um2, which the 4,000 um2
of cells would fill to 29%. Logic follows the data from west to east: the
input register and the repeat accumulation under the tile banks, the forward
transform under the corner-turn banks, and the rotation, the weight and the
output register under and beside the weight table.

Combine
-------

The four accumulator banks stand as two mirrored pairs at the north-west
corner, built as two columns of two macros (MY on the west, R0 on the east,
2.16 um apart in each column) with one 14.04 um pin channel between the
columns. The block is 47.48 um wide and 170.16 um tall. The two corner-turn
banks (fakeram_256x64) stack in R0 against the north-east corner, 86.16 um
tall, and face west into a 16.2 um channel, of which their 278 nets use 35%.

.. code-block:: text

   width  = 16.72 + 14.04 + 16.72 + 16.2 + 16.72 = 80.4 um
   height = 18,930 / 80.4 = 235.4 um, taken as 235.44 um (872 rows)

The band under the accumulator column is ``235.44 - 170.16 = 65.28`` um high
across the full width, and the region east of the accumulator column and
south of the corner-turn banks adds about 2,800 um2. Logic runs from the
lanes' inputs on the west (alignment and the adder tree) through the
accumulator's read-modify-write and the inverse transform to the output
register on the east edge. The upper accumulator pair reads out 86 to 123 um
above the band, so its read data runs down the pin channel as a buffered wire,
which the read path's slack covers (see :doc:`clocking`, section SRAM read).

Partition pins
--------------

We check each edge at a pin pitch of 0.384 um, which is 8 tracks of M4 or M5
and 6 of M6 or M7 and leaves the router of the level above room to reach every
pin. Pins on the west and east edges are on M4 (and M6 where one layer is not
enough), and pins on the north and south edges on M5. West and east pins stay
within the band's height, 2 um clear of its ends, so that they land next to
the logic that uses them.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - Ports
     - Pins
     - Layer
     - Length used (um)
     - Length available (um)
   * - lane
     - west
     - ``in_*``, ``rst_n``
     - 72
     - M4
     - 27.6
     - 36
   * - lane
     - north
     - ``clk``, ``seq_*``, ``cfg_shift``, ``wt_*``
     - 282
     - M5
     - 108.3
     - 300
   * - lane
     - east
     - ``out_*``
     - 48
     - M4
     - 18.4
     - 36
   * - lane
     - south
     - scan
     - 26
     - M5
     - 10.0
     - 300
   * - combine
     - west
     - ``in0_*`` .. ``in3_*``, ``in_first``, ``in_elem``, ``rst_n``
     - 181
     - M4 and M6
     - 34.9
     - 61
   * - combine
     - north
     - ``clk``, ``seq_*``
     - 11
     - M5
     - 4.2
     - 80.4
   * - combine
     - east
     - ``out_*``
     - 75
     - M4
     - 28.8
     - 61
   * - combine
     - south
     - scan
     - 22
     - M5
     - 8.4
     - 80.4

The combine's 181 west pins would need 69.5 um on M4 alone, more than its
band, so they alternate between M4 and M6. On the lane's north edge the clock
pin is at the middle, the start and set pins just west of it and the headroom
outputs further west. ``cfg_shift`` takes 160 to 245 um and the 137 ``wt_*``
pins take 250 to 298 um over the weight table, where they stand at about
0.35 um. North nets reach the band on M5 over the macros.

Die
---

.. code-block:: text

   width  = 14 (west strip) + 300 (lanes) + 12 (channel) + 80.4 (combine)
            + 13.9 (east strip)                                = 420.3 um
   height = 11.88 (south strip) + 4 x 124.2 (lanes) + 3 x 11.88 (channels)
            + 16.2 (north strip)                               = 560.5 um

The lanes are placed at a pitch of 136.08 um, which is 63 times 2.16 um
(8 rows, 60 M2 tracks and 45 M4 tracks). All four lanes then see the same
rows and horizontal tracks, and one abstract serves every position. The
channels between lanes come to 11.88 um, inside the 12 um limit. Lane ``L``
has its south edge at ``11.88 + 136.08 L`` um, which puts lane 0 in the south.
The combine spans y = 160.38 to 395.82 um, centred on the stack of lanes.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - west strip
     - 14 x 560.5
     - input register, pixel assembly register, one station per lane at the
       lane's west edge; the tile parameters' eight set gates, fixed beside
       the input stream's pins at the mouth of the channel between lanes 1
       and 2 (``flow/port_gates.tcl``, run 014)
   * - channels between lanes
     - 11.88 high
     - stations for the north ports of the lane below, clock rib
   * - north strip
     - 16.2 high
     - stations for lane 3's north ports, clock rib, north pins
   * - lanes-combine channel
     - 12 x 532.4
     - output stations of the four lanes, clock spine
   * - east column
     - 80.4 x 164.7
     - AXI4-Lite slave, registers, clock divider, sequencer
   * - east strip
     - 14 x 560.5
     - output formatting with the eight-entry skid buffer
   * - south of the combine
     - 80.4 x 148.5
     - no planned logic (fill and decap)

The strips are sized for routing, not for area. The top's 10,000 cells take
about 1,700 um2 (estimate), well inside the 29,000 um2 of the east column and
the two strips.

The lane outputs cross the channel through one station each. Lane 1 faces the
combine's band almost directly, while lane 3 is the longest crossing, about
250 um of channel that its station splits into two runs of about 125 um.

Each channel between lanes carries 281 north-port nets of the lane below it
(the clock is the rib) and 26 scan nets of the lane above, against 763
horizontal tracks on M2, M4 and M6. In the lanes-combine channel the busiest
cut, below the east column, carries the unshared north-port nets of lanes 0
and 1 (274), the shared ``seq_*`` and weight-write bus (144) and lane 3's
output (48), about 470 nets against 770 vertical tracks on M3, M5 and M7.
The weight-write address and data are the same for all lanes (only
``wt_valid`` differs), and the top runs them as one bus. Long vertical runs can
also use M7 over the partitions.

Top pins
--------

The top's pins use the same 0.384 um pitch, on M6 for the west and east edges
and on M7 for the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length used (um)
     - Length available (um)
     - Placed
   * - west
     - ``s_axis_*``
     - 132
     - 50.7
     - 560.5
     - centred on the die height
   * - north
     - ``clk``, resets, ``ctrl_phase``, ``s_axil_*``
     - 110
     - 42.2
     - 420.4
     - ``clk`` above the lanes-combine channel, AXI4-Lite (106 pins, 40.7 um)
       over the east column
   * - east
     - ``m_axis_*``
     - 75
     - 28.8
     - 560.5
     - level with the combine's band
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 142
     - 54.5
     - 420.4
     - under the lanes

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - In a partition
     - In the top
   * - M1, M2
     - vertical, horizontal
     - cell rails and local routing
     - cell rails and local routing in strips and channels
   * - M3 to M6
     - vertical (M3, M5) and horizontal (M4, M6)
     - signals, macro pins on M4, power straps on M5 and M6
     - signals in strips and channels
   * - M7
     - vertical
     - not used
     - signals, over the partitions too, and power straps
   * - M8, M9
     - horizontal, vertical
     - not used
     - power

Partitions route signals and power on M1 to M6. The top routes signals up to
M7 and carries power on M7 to M9. Over a partition the top routes signals on
M7 only.

Power grid and IR drop
----------------------

Static IR drop is limited to 2% of the supply a rail, shared out between the
levels because their drops add. Sign-off computes it at the typical corner
(0.70 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Measured from
   * - partition
     - 0.5%
     - 3.5 mV
     - the partition's M6 supply pins
   * - top
     - 1.5%
     - 10.5 mV
     - the feed points on M9 to the partitions' pins and the top's cells

The specification's limits take the macro power as 1.4 mW for a
fakeram_256x128 and 0.8 mW for a fakeram_256x64, which at 0.70 V is 2.0 mA and
1.14 mA.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power (mW)
     - Macro current (mA)
   * - lane
     - 15.4
     - 22.0
   * - combine
     - 7.2
     - 10.3
   * - die
     - 68.8
     - 98.3

The cells' current adds to this and is taken from the power run on the
workload activity. Inside a partition, M1 and M2 rails follow the rows, M5
straps (0.12 um wide) cross the macros' M4 supply straps three times a macro,
and M6 straps (0.288 um wide) connect them, both at a pitch of 5.4 um. The M6
straps are the partition's supply pins.

The parent feeds the top's M9 straps at a fixed lattice that stands for its
bumps: one feed point a rail every 50 um along the M9 straps at
x = 7.92 + 21.6k um (VDD) and x = 4.32 + 21.6k um (VSS), 220 a rail.
scripts/power_sources.py writes these points into the top's sign-off
configuration and fails if a lattice column has no strap of its net. More
straps lower the grid's resistance but bring no feed point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch a rail
     - Where
   * - M7
     - 0.544 um
     - 10.8 um
     - over the top's rows, with single pairs at 9.72 um (west strip),
       322.56 um (spine channel) and 418.32 um (east edge)
   * - M7
     - 0.544 um
     - 5.4 um
     - over the partitions, landing on their M6 straps
   * - M8
     - 2 um
     - 6.0 um
     - the whole die, at the kit's least spacing for a 2 um wire
   * - M9
     - 2 um
     - 10.8 um
     - the whole die; every other strap carries the feed points

Sign-off's drop analysis takes 0.401 ohm a square on M7 to M9, and most of
the top's drop lies in these three layers. With M7 every 10.8 um, M8 every
10.8 um and M9 every 21.6 um, sign-off read 1.72% on VDD and 1.80% on VSS
against the top's 1.5% (run 010), the worst at the lanes' pins and in the
west strip. The flow's own drop analysis (``make top-ir``) reads what
sign-off reads: the same feed points, resistances and partition power, in the
same solver. It compared the candidate grids on the placed top (run 011);
denser M7 over the partitions, M8 at 6 um and M9 at 10.8 um together took
the lanes' pins from 12.6 mV to 6.8 mV on VSS. Sign-off of that grid then
read VDD 10.6 mV (1.51%) in the west strip, where the regular pair's VDD
strap falls on the lanes and gives way to their own grid: the input stage's
registers and clock buffers, 8 to 12.7 um from the die's edge, hung on the
M2 rails from the VDD strap at 3.0 um. The pair at 9.72 um feeds them (run
012). The flow's analysis did not show that hot spot, because it gives the
top's own cells the timer's default activity, where sign-off takes the
workload's. The figures of record are the IR checks of the sign-off runs in
runs/signoff/.

Most of a partition's drop is along its M6 straps between two M7 landings.
Over a lane's macro row the macros draw 0.83 uA/um2, and with a VDD strap
every 5.4 um a 20 um stretch of strap carries 90 uA through 26 ohm (from the
kit's M6 resistance). Fed from both ends that gives 0.30 mV, about a twelfth
of the partition's share, which leaves the rest for the cells. This is an
estimate, and the figures of record are the IR checks of each level's
sign-off run.
