Run 004: lane write data within its slew limit
==============================================

Run 002 left 18 max-slew violations in the placed lane, all on the write
data of the tile banks. Each ``wd_in`` bit is one net from a driver in the
logic band to the same pin of all eight banks, about 80 fF, whose pins sit
48 to 75 um up the pin channels:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   rebuffer1148/Y                        320.00  338.84  -18.84 (VIOLATED)
   _22992_/Y                             320.00  338.42  -18.42 (VIOLATED)

   Net net1148: 8 loads, pin 40.00 fF, wire 39.87 fF
    rebuffer1148/Y output (INVx4_ASAP7_75t_R) (67, 37)
    u_tile_banks.g_bank[0].u_sram.u_macro/wd_in[85] ... (17, 104)

Design repair had fixed all 35 slew violations before setup repair, and
setup repair then resized some of these drivers down again. The channels are
closed to the placers during repair, so no buffer can go up the channel
towards the pins.

We tried two fixes on the same scan-stitched lane. The first left a 2.16 um
strip open along the middle of each channel during repair, for buffers on
the SRAM pins. Repair then took another course and ended 32 ps short on the
rotator's and the transform's products (``u_rotator.f_re[0]`` to
``g_re[21]``), and legalization moved one logic cell (``_37621_``, an
AO332x1) into a strip, which fails the channel check. A second design repair
in that run cleared its four slew violations but left the 32 ps. The other
fix keeps the channels closed and runs design repair once more after setup
repair. It mends the 18 nets with 11 larger drivers and 10 buffers and
leaves the worst path where it was, so the flow takes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Open strip
     - Second design repair
   * - worst setup slack at SS
     - +17.5 ps
     - -32.4 ps
     - +17.5 ps
   * - total negative slack
     - 0
     - -1,008 ps
     - 0
   * - max-slew violations
     - 18
     - 4
     - 0
   * - logic cells in the pin channels
     - 0
     - 1
     - 0
   * - cells, area (without taps and macros)
     - 22,384, 3,291 um2
     - not recorded
     - 22,394, 3,293 um2

The combine was rerun with the same flow and is unchanged (+57.1 ps, no
violations). The lane's placed netlist is still equivalent to the RTL
(``make equivalence-lane``).

Not checked: whether the long unbuffered write-data wires up the channels
also hold their slew once routed, and whether the hold buffers that the
SRAM inputs need later find room in the channels.
