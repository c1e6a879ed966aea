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

Second and third routes
-----------------------

On the partitions of 41c3c25 (derived scan budgets, feed points, pin windows
in the abstracts) the same flow read 123 gcell edges over capacity at global
route and 1,264 router violations after detailed routing, bunched at the
east end of the channel above lane 2, and extraction then stopped in the ECO
stage (RCX-0577). With the top's placement density at 0.45 in place of 0.55,
and the clock stage's trial route allowed to overflow, the top routes with
no router violation (66 gcell edges over capacity at global route):

.. code-block:: text

   fre_top routed at slow: setup WNS 22.4 ps, TNS 0.0 ps, hold WNS 21.4 ps, mean register arrival 499.7 ps
   fre_top routed at fast: setup WNS 194.8 ps, TNS 0.0 ps, hold WNS 10.6 ps, mean register arrival 332.7 ps
   fre_top routed: 0 router violations after fill, 12728 hold buffers

Flat timing on that top (make flat-timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - setup WNS
     - -10.3 ps (lanes, 9 ends each), combine -2.0 ps
     - +742.4 ps
     - +182.3 ps
     - +814.5 ps
   * - hold WNS
     - +21.4 ps
     - +26.5 ps
     - -7.7 ps (top, 53 ends)
     - -7.5 ps (top, 54 ends)
   * - clk_core insertion, latest (limit 595 ps at SS)
     - 585.5 ps
     -
     - 407.8 ps
     -
   * - clk_ctrl insertion (limit 714 ps at SS)
     - 589.8 ps
     -
     - 380.1 ps
     -
   * - skew across the hierarchy (limit 100 ps)
     - 74.5 ps
     -
     - 86.7 ps
     -

Flat timing read again on the top of fe662b1, with the spine nets renamed,
gave the same figures. The lanes' internal paths meet alone (+7.7 ps at sign-off) and miss by
10.3 ps in place, so the partition needs more margin than it was built with.
The hold misses are at the top's own ends. Both are listed in
``signoff/pending``. The top has had no whole sign-off run yet.

Partial sign-off
----------------

A first partial sign-off run of the clean top failed setup by 136 ps into
``u_lane1/wt_data`` and hold by 94 ps out of the lanes at FF, with
parasitics missing on nine nets: the spine's nets had the names of their
buffers, and sign-off left out their wiring, so the partition clock pins
looked some 150 ps early. With the nets named ``clknet_spine_*`` and
``clknet_rib_*`` (commit fe662b1), a run of
``--only slack,electrical,clocks,corners,parasitics,placement,macros,grid,routing``
on a build of the same flow passed all nine groups (SIGNOFF PARTIAL, 29
minutes): worst setup +9.4 ps, worst hold +2.5 ps, clock latency 517 ps.
The static drop, power, DRC, LVS and the function groups of the top were
not run. The top has 12,728 hold buffers, about a quarter of its own cell
area, against the 10% target, and 66 gcell edges over capacity at global
route; both stay open.
