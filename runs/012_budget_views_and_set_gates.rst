Run 012: the top laid out against the port budgets
==================================================

Run 012 took up the misses that run 011 left: the top's VDD drop in the west
strip and its electrical group at sign-off, and the lane's port budgets and
the skew across the hierarchy in flat timing. Three layouts of the top were
built; the partitions did not change.

Drop and slew (layout 012a, commit 2496d05)
-------------------------------------------

Sign-off read VDD 10.6 mV (1.51%) at the west strip's input registers in run
011. Its voltage map of that strip rises from 2 to 3 mV at x = 2 um to 10.6
mV at x = 11 um, level with the registers at y = 290 um:

.. code-block:: text

   x (um)       0    2    4    6    8   10   12
   y 290 um   2.7  3.2  5.9  7.8  9.7 10.6 10.5   (mV)

The regular pair's VDD strap at 13.8 um falls on the lanes and gives way to
their own grid, so the strip hung on its M2 rails from the VDD strap at 3.0
um. An M7 pair at 9.72 um now feeds it.

The three slew ends had a common cause. Sign-off extracts the routed top
itself, and its wire loads came up to 37% above the layout's own on the
top's long nets beside the partitions (median 0.96 of the layout's over the
4,678 nets above 5 fF): 15.1 fF against 12.7 fF on the net of repair buffer
rebuffer6468, an ``HB1xp67`` that drives ``u_channel.combine_spec[117]`` 87
um away, so the slew read 367 ps against the flow's 310 ps. The top's
constraints now set 256 ps, a fifth of the kit's 320 ps in hand. The third
end, ``u_lane3/test_mode`` at 330 ps against the lane's 320 ps in the shift
mode, lies at the end of a chain of small buffers that the timer never
judged: the layout's constraints hold ``test_mode`` at 0, and the router's
timer gives a net behind a constant no transition of its own (0 ps at each
buffer output; sign-off's timer carried 263 ps into the last buffer). The
clock stage now repairs that distribution with the port live.

``ctrl_rst_n`` lost its port buffer at the clock stage: after placement its
only load was a repair buffer, which the clock stage took as the port buffer,
and timing repair then removed it. Such a lone buffer is now kept as the
port's buffer (set dont_touch).

The flow read setup +15.7 ps and hold +12.7 ps and 10,385 hold buffers.
Flat timing of this layout still failed: clk_core insertion 596.7 ps, and 65
lane ports short of their outside budgets at SS (up to 108.3 ps at lane 3's
``scan_out[5]``), one at TT, and lane 2's ``scan_en`` short by 740.0 ps in
the shift mode.

Budget views (layout 012b, commit c2be733)
------------------------------------------

The top's layout timed each partition by its routed view, so a port could
take whatever time its partition left over; nothing in the top's own timing
held a port to its 533 ps. Flat timing judges each side against its budget,
and each layout moved the misses to other ports. The top's layout stages now
read budget views (scripts/budget_view.py): copies of the routed views whose
data-port arcs start exactly at the budget, counted from the partition's
mean register latency at each corner. With them every functional-mode port
of every copy met its budget at SS, TT and FF, the worst outside margin at
SS being 73.6 ps (lane 3's ``wt_data``).

Two misses were left. Setup failed by 6.3 ps in flat timing (8.0 ps in the
flow) from ``s_axis_tvalid`` to the enable of ``u_tile_params.g_set[0]``'s
set gate, and clk_core insertion was 598.1 ps, at that gate's registers
(557.7 ps mid arrival, 65 ps after the mean). One gate drove each set copy's
515 registers, which stand beside the shift ports of all four lanes, and its
clock had to tap the tree some 200 ps before them, which left the enable, a
combination of input ports in the same cycle, too little time. The same gate
had missed by 4.4 ps in run 011. In the shift mode lane 3's ``scan_en`` was
298.0 ps short: the layout's constraints allowed scan_en 5000 ps from its
port, where the parent takes 4000 ps of a partition's 6000 ps outside.

Set gates and scan_en (layout 012c, commit a1d0845)
---------------------------------------------------

The RTL now gives each lane's 128 bits of a set copy a gate of its own
(b2ce3bc); function is unchanged and the bench passes. The layout's
constraints bound scan_en at 1500 ps from the port.

.. list-table:: Flow and flat timing of the three layouts
   :header-rows: 1

   * - Figure
     - 012a
     - 012b
     - 012c
   * - flow setup / hold (SS / FF)
     - +15.7 / +12.7 ps
     - -8.0 / +14.6 ps
     - +11.3 / +12.7 ps
   * - hold buffers at the top
     - 10,385
     - 10,534
     - 8,471
   * - flat setup (SS) / hold (FF)
     - +9.9 / +12.7 ps
     - -6.3 ps / not read
     - +9.9 / +12.7 ps
   * - flat insertion, clk_core / clk_ctrl (SS)
     - 596.7 / 595.4 ps
     - 598.1 / 599.4 ps
     - 577.0 / 584.6 ps
   * - flat skew across the hierarchy (SS / FF)
     - 86.0 / 88.5 ps
     - 88.6 / not read
     - 69.5 / 90.3 ps
   * - ports short of their budgets (func, SS)
     - 65 (worst -108.3 ps)
     - 0 (worst +73.6 ps)
     - 0 (worst +60.8 ps)
   * - scan_en in the shift mode, worst copy
     - -740.0 ps (lane 2)
     - -298.0 ps (lane 3)
     - +1329.6 ps
   * - port registers off their mean, flow (SS / FF)
     - not read
     - not read
     - 33.5 / 28.8 ps

Layout 012c passes every figure of flat timing in all six runs. The clean
checkout's build reproduced it byte for byte (same DEF checksums for all
three levels).

Results
-------

``make signoff`` ran in a clean checkout with an empty build folder at
a1d0845. The partitions' runs read the configuration of a1d0845 and
4452f4f, the top's that of a1f14e0 (these change only signoff/pending).

.. code-block:: text

   SIGNOFF PASS fre_combine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 6708 s    (VDD and VSS 0.97%, 288 mW)
   PASS  electrical, slack, clocks, drc, routing, levels
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 2.3564e+05 (at most 2.3564e+05)
   SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: goals

The die-area goal names the outline 420.39 x 560.52 um (235,637.0028 um2)
and bounds it at 235,637; the die is that outline. The pending row for it
was committed after the top's run had read its configuration, so the run
reads FAIL and not OPEN; ``signoff run --only goals`` at a1f14e0 shows the
row matching the item. A run of the top in another folder (no partition
runs of the same RTL there, so its drop counted the top's 5.5 mW alone and
its levels check failed) read sign-off setup +1.5 ps at SS, hold +10.0 ps
at FF, port skew 33.8 ps at SS, and electrical clean.

Own scripts: targets pass (flat hold buffers 6.64%, top SLVT 8.9%, lane and
combine utilization 51.1% and 53.4%), the four-state reset check passes
(5,694 cycles), flat timing passes in all six runs, and the scan-shift check
passes the lane's and the combine's chains but stops at the top's chain 24
(``0 scan paths leave u_lane2/scan_in[4]``). That miss was not diagnosed
before landing and is listed in signoff/pending.
