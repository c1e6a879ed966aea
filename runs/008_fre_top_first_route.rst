Run 008: first routed top and flat timing
=========================================

The top was taken from placement through its clock stage (register tree,
root pads, spine to the five partition clock pins), global and detailed
route, ECO and fill, on the routed partitions of commit d824a4a. The flow's
own extraction read, at the end of that run:

.. code-block:: text

   fre_top routed at slow: setup WNS 31.4 ps, TNS 0.0 ps, hold WNS 41.0 ps, mean register arrival 474.2 ps
   fre_top routed at fast: setup WNS 226.0 ps, TNS 0.0 ps, hold WNS 14.5 ps, mean register arrival 303.9 ps
   fre_top routed: 0 router violations after fill, 8959 hold buffers

Flat timing
-----------

``scripts/flat_timing.tcl`` then linked that top with the routed lane and
combine netlists, read each copy's SPEF by path, and timed one corner and
one mode a session (about 10 s each):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - setup WNS
     - +1.5 ps
     - +746.2 ps
     - +202.4 ps
     - +818.8 ps
   * - hold WNS
     - +17.8 ps
     - +17.8 ps
     - +1.4 ps
     - -2.9 ps (8 ends)
   * - clk_core insertion, latest (limit 595 ps at SS)
     - 542.2 ps
     -
     - 385.2 ps
     -
   * - clk_ctrl insertion (limit 714 ps at SS)
     - 575.2 ps
     -
     - 375.8 ps
     -
   * - skew across the hierarchy (limit 100 ps)
     - 88.8 ps
     -
     - 84.1 ps
     -

The divider flop that makes ``clk_ctrl`` taps the tree early on purpose and
is left out of insertion and skew. The FF shift hold miss is at
``s_axil_bresp[0]``, where the flat session takes the port reference over
the partitions' registers too, 21.6 ps later than over the top's own.

The lanes' port budgets were checked in each copy. At SS in func, u_lane0
misses its outside setup budget by 15.3 ps (``cfg_shift[72]``, three ports)
and u_lane1 by 12.2 ps (``wt_data[72]``), with an outside hold miss of 1.3 ps
on ``seq_headroom1[3]``; at FF u_lane2's ``in_data[31]`` misses outside
hold by 3.0 ps. Every scan port missed too, because the partitions carried
the top's own scan budgets. Those were derived from the top's at d709648.
The flat paths through all of these ports have slack, so these are misses of
the budget split, which stay listed in ``signoff/pending``.

Second route
------------

On the partitions of 41c3c25 (derived scan budgets, feed points, pin windows
in the abstracts) the same flow reads 123 gcell edges over capacity at
global route and 1,264 router violations after detailed routing, and
extraction then stops in the ECO stage (RCX-0577). The cause has not been
found yet, so the top has no final layout and no whole sign-off run, and
flat timing has not been run again.
