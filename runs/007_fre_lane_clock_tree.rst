Run 007: lane clock tree and SRAM clocks
========================================

The lane was taken from ``3_place`` through the new clock tree stage
(``flow/cts.tcl``) with the slow and the fast corner loaded together. The
tree is built from ``clk`` to the 3,688 flops with the SRAM clock pins
disconnected, and the eleven SRAMs are hung on it afterwards. Repair then
runs for setup and for hold with a margin of 15 ps at both corners.

SRAM clocks
-----------

The SRAM clock pins sit at the north end of their pin edges, 80 um above
the logic band, and each has 25 fF of input capacitance. Our first attempt
gave each SRAM a buffer of its own, tapped from the net that feeds the
nearest leaf of the tree. With the buffer at the channel mouth the pins came
50 to 110 ps late, because the whole channel wire then hangs in front of the
25 fF:

.. code-block:: text

   sram_clock_buffer_5/Y   225.1 ps   (67.5, 41.3)
   u_tile_banks.g_bank[2].u_sram.u_macro/clk   280.5 ps   (66.3, 123.8)

Tapping leaf nets directly slowed the leaves' own flops by up to 50 ps. The
stage now gives each mirrored pair one leaf buffer beside the two clock
pins, fed from the nearest net of the ungated tree that is 60 to 120 ps
ahead of the mean register arrival, with pad buffers in front until the pins
come level. The SRAMs then sit inside the register spread, 30 to 35 ps of
skew in all at SS.

Estimates against extraction
----------------------------

The first routed runs read 100 ps less latency after routing than the
stage's estimates had. Part of that was our own report, which took the
extraction without handing it to the timer; the SPEF is now read back at
each corner. The rest came from ``set_wire_rc -clock`` with M5's values,
which the estimates took in place of the kit's extraction rules. On the same
routed combine:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean register arrival at SS
     - Setup WNS at SS
   * - estimate, ``set_wire_rc -clock`` on M5
     - 288.8 ps
     - -2.0 ps
   * - estimate, the kit's extraction rules
     - 266.4 ps
     - +11.2 ps
   * - extracted
     - 265.7 ps
     - +22.3 ps

The stages after placement therefore estimate with
``set_extraction_rules_file`` and leave the clock wires to the rules.

Clock buffers
-------------

With LVT x12 buffers the lane's tree came to 282 to 300 ps. After the tree
the worst path is the enable of the transform's clock gate from ``rst_n``,
whose gate sits three levels below the root, at about 100 ps, while its
2,746 registers come at 280 ps. The input budget counts from the mean
register arrival, so the enable must reach the gate within about 50 ps of
the port. SLVT x12 and x16 buffers make the tree below each gate shallower,
and the gate later against its registers.

.. list-table::
   :header-rows: 1

   * - After the tree and repair, lane
     - LVT x12
     - SLVT x12 and x16
   * - tree before padding (tree builder's figure)
     - 282 to 301 ps
     - 201 to 220 ps
   * - pads at the root to the 280 ps target
     - 2
     - 5
   * - setup WNS at SS
     - -42.1 ps
     - -13.9 ps
   * - setup TNS at SS
     - -62.2 ps
     - -22.7 ps
   * - hold WNS at FF
     - +15.1 ps
     - +15.0 ps
   * - mean register arrival at SS / FF
     - 269.0 / 160.6 ps
     - 279.7 / 176.3 ps
   * - skew at SS, SRAM pins included
     - 35.9 ps
     - 30.5 ps
   * - hold buffers
     - 1,466
     - 1,581

The flow takes the SLVT buffers. The clock tree adds about 130 cells, which
moves the SLVT share by well under a point.

The tree builder's own non-default rule (double spacing on the upper half
of the tree) stays. On the combine it routed with no violation, and slack
and latency after extraction came within 1 ps of a run without it.

Not settled here: the gate enable from ``rst_n``, which stays a few tens of
ps short whatever the tree (see run 008).
