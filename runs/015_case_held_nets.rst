Run 015: the nets that case analysis holds
==========================================

Run 014 left the top failing sign-off's electrical check on one net,
``net10515``, at SS in both modes:

.. code-block:: text

   load_slew24562/A   limit 0.320000   slew 0.346085   slack -0.026085 (VIOLATED)
   load_slew10592/Y   limit 0.320000   slew 0.344144   slack -0.024144 (VIOLATED)

This run finds the cause, mends it in the top's limits stage, and runs the
top's whole sign-off and its release run on the new layout (015a). The
partitions did not change.

The cause
---------

``net10515`` is one of the 17 nets of the ``test_mode`` distribution: the
port buffer ``port_buffer10571`` feeds a chain of ten ``HB1xp67`` cells
(``load_slew10581`` to ``load_slew10592``) up the die at x 318 to 322 um,
and the last of them drives 67 um of M5 to ``load_slew24562``, a ``BUFx3``.
Both the layout's constraints and sign-off's functional mode hold
``test_mode`` at 0 (at 1 in the shift mode).

The layout's timing does not propagate slews along a net under case
analysis. Read with the flow's own SPEF and the functional constraints,
``load_slew10592/Y`` reads a slew of 0 ps and ``load_slew24562/A`` 27.3 ps,
and no path runs through them. Sign-off, on
the same constraints, still computes their slews and judges them: its
SPEF gives the net 14.2 fF of wire (the flow's 15.1 fF) and 1,539 ohm (the
flow's 1,530 ohm), so extraction is not the gap. Run 014's record put the
gap between the limits stage's extraction and the final one; that was wrong.
No stage ever measured this net, and the 224 ps trial (014e) could not
have seen it.

With the case analysis on ``test_mode`` lifted, the layout's timing reads
the net as sign-off does, a little above it:

.. code-block:: text

   load_slew24562/A   limit 320.00   slew 361.97   slack -41.97 (VIOLATED)
   load_slew10592/Y   limit 320.00   slew 360.70   slack -40.70 (VIOLATED)

Lifting it for the whole stage is not a cure: worst setup then reads
-812 ps and hold -11 ps, on paths that ``test_mode`` opens and that no mode
times.

Layout 015a (commit 979cd63): the limits stage measures the held nets
----------------------------------------------------------------------

After its repair of broken limits, the top's limits stage
(``flow/limits_eco.tcl``) now takes each input that case analysis holds,
lifts that case analysis, walks the input's tree of buffers and inverters,
and makes the driver of each net over the constraints' 256 ps one size
larger, a pass at a time (``HB1xp67`` or a buffer up to ``BUFx12f``,
inverters up to ``INVx13``, each in its own threshold voltage). It then puts
the case analysis back, legalises the resized cells with every other cell
held, and routes the touched nets again. Its report on the 014d database:

.. code-block:: text

   Nets held by case analysis, measured with it lifted, against the constraints' slew limit of 256.0 ps
   test_mode (held at 0): 17 nets
     pass 1: 1 nets over the limit
       net10515                      362.0 ps, load_slew10592 HB1xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
     pass 2: 0 nets over the limit
   1 cells resized, 0 nets still over:

``scan_en`` is live in the layout's constraints, so its tree is repaired
like any other; ``test_mode`` is the only held input. The flow's final
timing reads as in 014d (setup +22.1 ps at SS, hold +25.9 / +13.4 ps at SS
/ FF, no router violations, 9,687 hold buffers). The same commit built in
two checkouts gave the same DEF (SHA-256 e9798072...).

``signoff run --only slack,clocks,electrical`` on 015a passed all three
groups: electrical 13 of 13 (worst slew 280.9 ps at ``rebuffer8820/A``
against 320 ps), slack 36 of 36 (setup +26.6 ps, hold +2.2 ps), clocks 13
of 13.

The whole sign-off run of the top (``make signoff-fre_top`` with
``--record``, in a clean checkout at 979cd63, 6,809 s at ``-j 6``) read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4570 s
   PASS  slack        36 of 36 items passed, 4572 s
   PASS  ir           2 of 2 items passed, 6398 s
   PASS  clocks       13 of 13 items passed, 6794 s
   figures: ... die_area_um2=2.3561e+05 ... cell_area_um2=3655.6 wire_length_um=4.3439e+05
            power_mw=287.48 period_ns=0.8889 setup_slack_ns=0.026576 hold_slack_ns=0.002188 ...
   SIGNOFF PASS fre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Static drop 0.972% on VDD and 0.973% on VSS (limit 1.5%), port skew on
``clk_core`` 38.4 ps at SS and 41.2 ps at FF (limit 44.4 ps), as in 014d.
The whole console output is in runs/signoff/fre_top.txt.

``signoff run --release`` of each level in the same checkout at 979cd63
read SIGNOFF PASS: the top 29 checks (9,673 s at ``-j 6``, DRC on 491 of the
die's 2,451 windows), the lane 28 (4,179 s at ``-j 4``) and the combine 28
(2,815 s at ``-j 4``). Their console outputs are in
runs/signoff/*_release.txt.

The project's own scripts pass on 015a: flat timing at SS, TT and FF in
both modes (6 of 6, with every lane copy's port budgets), the targets of all
three levels (flat hold buffers 7.09%, top SLVT 8.29%), the four-state
reset check (no control output unknown in 5,694 cycles) and scan shift
(10 of 10, 10 of 10, 64 of 64 chains). The routed picture and the committed
clock excerpts (runs/clock/) came out unchanged.

Not done
--------

- The partitions' whole runs were not repeated at this commit; their
  layouts have not changed since run 012, whose whole runs (a1d0845)
  passed, and their release runs passed at 979cd63. The figures therefore
  come from those runs and this one, not from a single ``make signoff``
  from an empty ``build/``, which was not run.
- The clock reports put the lanes' registers 16 to 17 ps earlier than flat
  timing at SS. Traced here: the views' clock-port latency is measured with
  an ideal edge, and the ribs bring the lanes' clock pins 87 to 98 ps of
  slew; the lane alone reads 260.8 ps at 0 ps and 277.2 ps at 90 ps of
  input slew (``make clock-port-slew``, runs/clock/clock_port_slew.txt; table
  in the clocking notes, section Clock distribution as built). The clock
  reports were not changed. Margins stay thin: sign-off hold +2.2 ps, port skew
  at FF 41.2 of 44.4 ps, skew across the hierarchy at FF 8.9 ps under its
  limit.
- The top's GDS is still not reproduced byte for byte: the two builds of
  015a have the same DEF and different GDS checksums.
