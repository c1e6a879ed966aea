Run 006: scan enable at the top
===============================

After run 005 the top's placed timing misses only on ``scan_en``, by up to
259 ps, and only into lanes 1 to 3 and the combine. The layout constraints
leave ``scan_en`` live, so that repair sees the shift paths, and time it at
the core cycle with a tenth of the cycle (89 ps) outside. A lane's view then
asks for ``scan_en`` 596 ps ahead of the clock, since inside the lane its
fan-out to 3,688 scan flops and the clock gates was only built for the 89 ps
budget. From the south pin to lane 3 the top needs 430 ps of buffered wire:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk_core)
     89.00   89.00 v input external delay
    ... 12 buffers ...
            524.94 v u_lane3/scan_en (fre_lane)
   -596.24  265.66   library setup time
           -259.28   slack (VIOLATED)

To see whether a budget split can close it, the partitions were rebuilt in a
separate build folder with ``scan_en`` given the same 533 ps outside as their
other ports, in copies of ``constraints/fre_lane.sdc`` and
``constraints/fre_combine.sdc``, and the top placed on their views.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``scan_en`` 89 ps outside the partitions
     - 533 ps outside the partitions
   * - lane view, setup at ``scan_en``
     - 596 ps
     - 305 ps
   * - top, worst ``scan_en`` end
     - -259.3 ps (``u_lane3``)
     - -29.8 ps (``u_lane2``)
   * - lane, worst setup slack
     - +17.5 ps
     - -6.9 ps (a twiddle product)
   * - combine, worst setup slack
     - +57.1 ps
     - -9.9 ps (inverse transform)

Even with the partitions buffering it for 533 ps, ``scan_en`` does not make
one core cycle: 89 ps outside, about 500 ps across the top through 16 buffers
and 305 ps inside a lane exceed the 862 ps left after uncertainty. Timing it
there does not stand for any mode that sign-off judges. The functional mode
holds ``scan_en`` at 0, and the shift mode times it at 10 ns with 4,000 ps
outside, where the delays above would leave about 4.9 ns. The fix
therefore belongs in the layout constraints, which should time the setup of
``scan_en`` at the shift period (or not at all) and keep its hold live. The
flow was left as it is, and the top's placed report keeps the four misses
until the constraints change.

Not checked: the constraint change itself, and the top's shift mode at
placement.
