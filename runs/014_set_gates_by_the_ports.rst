Run 014: the set gates beside their ports, and the narrower die
===============================================================

Run 013 left the top's die-area goal open. The die one site narrower
(420.336 um, 235,606.7 um2) had read setup -24.1 ps at SS at a set gate's
enable, and layout 012c, at the RTL-freeze outline, keeps that same path at
+1.5 ps. This run gives the set gates' enables margin that a new placement
does not take away, and lays the top out on the narrower die. Five layouts
of the top were built (014a to 014e); the partitions did not change.

The set gates' enables
----------------------

In layout 012c the worst setup end of the top's sign-off is
``u_tile_params.g_set[1].g_lane[3].u_set_gate.u_icg/ENA``:

.. code-block:: text

   0.3560   0.9152 ^ input external delay
   0.0104   0.9256 ^ s_axis_tuser[0] (in)
   ...
   0.0468   1.1287 ^ remap24182/Y (AND2x6_ASAP7_75t_SL)
   0.0363   1.1651 ^ u_tile_params.g_set[1].g_lane[3].u_set_gate.u_icg/ENA (slew 0.1206)
            1.2829 ^ u_tile_params.g_set[1].g_lane[3].u_set_gate.u_icg/CLK
  -0.0893   1.1666   library setup time
            0.0015   slack (MET)

The input stream's pins sit on the west edge at y 250 to 310 um. The eight
set gates stood among their registers, 200 to 260 um east of them, and this
one north of lane 3, at (233.9, 544.6) um. Its enable ran east along the
channel between lanes 2 and 3, and then 131 um north over lane 3, where the
top has no rows for a buffer; it arrived with a slew of 121 ps, which costs
89 ps of setup. A gate's clock comes the gate's own delay (62 ps at SS) and
its branch (some 75 ps) before its registers, so a set gate's enable has
about 250 ps from the port, and that route used all of it.

A new stage of the top, ``2_5_port_gates`` (``flow/port_gates.tcl``), fixes
the eight gates (FIRM) one to a row at (8.96, 272.7) um, at the mouth of the
channel between lanes 1 and 2, next to the pins that open them, before
global placement. The tree then carries each gated clock east on its own
buffers.

Layout 014a (commit 4f29c44): gates by the ports, die 420.336 um
----------------------------------------------------------------

The flow read setup +0.1 ps at SS after the ECO (at ``scan_out[33]``, lane
3's scan output timed by its budget view) and hold +11.9 ps at FF, with
10,423 hold buffers and 62 gcell edges over capacity on the global route
(012c: 31). ``signoff run --only slack,clocks,electrical`` passed all three
groups: setup +6.7 ps at SS (``m_axis_tready`` to ``u_output.count[3]``),
the worst set-gate enable +72.3 ps at SS (012c: +1.5 ps), hold +0.9 ps (shift
mode, FF), port skew 38.2 of 44.4 ps at SS. Flat timing failed two runs:

.. code-block:: text

   slow_func  clk_core insertion delay 606.4 ps, over 595
   fast_func  skew across the hierarchy 112.0 ps, over 100

The latest sinks at SS and FF were the 128 registers of
``u_sequencer.g_lane[0].u_shift_gate``, 46 ps after the mean of the top's
registers at SS. The clock stage had held that gate where it stood:

.. code-block:: text

   u_sequencer.g_lane\[0\].u_shift_gate.u_icg (clk_core, 128 registers):
     32.3 ps off the mean, held by its enable's slack of 9.6 ps

The enable comes from ``u_sequencer.start`` and ``start_is_drain``; on the
routed layout its slack is 142.8 ps. The clock stage reads it before the
setup repair that follows the tree, which buffers that enable. In the flat
runs the lanes' registers also came 20 to 26 ps after the top's at SS and FF;
the spine's middle net took 64.0 fF on its 272 um of M7, against 50.3 fF on
the same track and length in 012c (the rebuilt 012c read by the same
script), from the wires beside it.

Layouts 014b and 014c: setup repair before the gates move, and a spaced spine
-----------------------------------------------------------------------------

Two changes to the clock stage (``flow/top_cts.tcl``), each built from the
placed 014a:

* 2dc7c3c: setup repair on the trial global route before the gated branches
  are balanced, so that a gate moves by the slack that repair leaves;
* 37d9daf: the spine and rib nets keep twice the layers' spacing
  (``create_ndr``, ``assign_ndr``).

014c has the first change alone, 014b both. In both the clock stage moved
the sequencer's gate (014b: from 342.9 to 302.7 ps at SS).

.. list-table:: Flat timing and the flow, layouts 014a to 014c
   :header-rows: 1

   * - Figure
     - 014a
     - 014c (repair first)
     - 014b (repair first, spaced spine)
   * - root pads of the register tree
     - 5
     - 5
     - 3
   * - spine's middle net, routed
     - 64.0 fF
     - not read
     - 46.4 fF
   * - clk_core insertion at SS (limit 595 ps)
     - 606.4 ps
     - 590.4 ps
     - 561.5 ps
   * - skew across the hierarchy, SS / FF (limit 100 ps)
     - 91.0 / 112.0 ps
     - 84.5 / 101.4 ps
     - 88.2 / 91.1 ps
   * - lane 0's mean register arrival less the top's, SS
     - +26.2 ps
     - +23.7 ps
     - +21.4 ps
   * - flat timing, six runs
     - 4 pass
     - 5 pass (fast_func: skew)
     - 6 pass
   * - gcell edges over capacity, global route
     - 62
     - 137
     - 135

The spacing took 18 fF off the spine's middle net, and the trial global
route on which the spine is balanced read it faster, so the partitions asked
for an earlier clock and the register tree took 3 root pads instead of 5:
the whole tree came some 25 ps earlier. The lanes' registers still come
about 21 ps after the top's; that offset is not explained by the spine's
coupling, and it is the margin that the skew across the hierarchy at FF
(8.9 ps left) rests on.

Sign-off read layout 014b with ``--only slack,clocks,electrical``: slack and
clocks passed (setup +26.6 ps, hold +2.2 ps, port skew 41.2 of 44.4 ps at FF
at ``u_tile_params.g_set[1].shift_copy[31]``), and electrical failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 4 pins over; worst u_lane1/in_data[36] 0.3506 ns
          (at most 0.3194), rebuffer2890/Y 0.3499 ns (at most 0.32)

The flow's own report had these pins over the constraints' 256 ps
(``u_lane1/in_data[36]`` at 318 ps), but the ECO stage repairs only where
timing misses, and timing met. Layout 012c had no such pin.

Layout 014d (commit 06c2769): limits repaired on the routed top
---------------------------------------------------------------

A routed stage of the top, ``5_4_limits`` (``flow/limits_eco.tcl``), now
repairs broken slew and capacitance limits with the same routed repair as
the ECO. On 014b's routes it found nine pins over 256 ps and left four: the
inputs of four clock buffers in two gated trees, 258.7 to 264.9 ps, under
the cells' own 320 ps. Setup after it reads +22.1 ps at SS in the flow, hold
+13.4 ps at FF, 9,687 hold buffers, no router violation.

Whole sign-off run of 014d
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-fre_top`` ran the whole sign-off of layout 014d with
``--record`` in the clean checkout at commit ce8185c (the layout of
06c2769; pending list empty since 89f9a17; console in ``runs/signoff/fre_top.txt``, figures in
``runs/signoff.csv``). It read SIGNOFF FAIL, 27 checks passed and one
failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 2 pins over; worst load_slew24562/A 0.3461 ns
          (at most 0.32), load_slew10592/Y 0.3441 ns (at most 0.32)
   PASS  goals        2 of 2 items passed
   figures: die_area_um2=2.3561e+05 power_mw=287.48 setup_slack_ns=0.026576
            hold_slack_ns=0.002188
   SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: electrical

The die-area goal passes (235,606.7 um2 against 235,637 um2), and so does
everything else: setup +26.6 ps and hold +2.2 ps, port skew 41.2 of 44.4 ps
at FF, static drop 0.972% on VDD and 0.973% on VSS, 287.5 mW on the
workload, DRC, LVS and routing. A ``--release`` run of the same layout,
started beside it, read the same electrical failure at 5,037 s and was
stopped there; no release run of the top was completed.

The failing net, net10515, runs 67 um on M5 from ``load_slew10592`` (an
``HB1xp67``) to ``load_slew24562``, a ``BUFx3``. The limits stage's own
extraction did not list it over 256 ps; the final extraction (the finish
stage, after the fillers) reads 273 ps at ``load_slew24562/A``, and sign-off
346.1 ps, 1.27 times that.

The own scripts pass on 014d: flat timing in all six runs (insertion
561.5 ps at SS, skew across the hierarchy 88.2 and 91.1 ps at SS and FF,
every port of every copy within its budget), the targets of all three
levels (hold buffers 7.09% of the whole design's cell area, the top's own
19.23%; SLVT 8.29% at the top), the four-state reset check, and the scan
shift of all three levels (lane and combine 10 of 10 chains, top 64 of 64).
``make handoff`` built all 47 views from these layouts.

Layout 014e (commit 707c07f, trial): the limits stage at 224 ps
----------------------------------------------------------------

The limits stage now repairs to 224 ps, 0.7 of the kit's 320 ps, to cover
the final extraction's 273 ps and sign-off's 1.27 on that net. Built from 014d's ECO
database, it found 259 pins over 224 ps and left four, the same four clock
buffer inputs (258.7 to 264.9 ps). The flow then reads setup +22.1 ps at SS
and hold +5.9 ps at FF (014d: +13.4 ps).

``signoff run --only slack,clocks,electrical`` on 014e read the same
failure, to the picosecond, and slack passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 2 pins over; worst load_slew24562/A 0.3461 ns
          (at most 0.32), load_slew10592/Y 0.3441 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

Flat timing of 014e passed all six runs with the same figures as 014d. The
stage never saw net10515 over 224 ps, so the gap lies between the stage's
own extraction and the final one (273 ps there), not in the stage's target;
it was not traced further in this run. 707c07f was reverted (d42c1f8), and
the flow builds layout 014d again.

Not done
--------

- The top is not signed off: its last whole run (014d, 06c2769) fails the
  electrical check on net10515. Two attempts at that net are recorded here
  (the limits stage at 256 ps, then at 224 ps). The next one has to judge
  the stage's limits on the extraction that the final stage makes, or
  repair that net's driver (an ``HB1xp67`` on 67 um of M5).
- No release run of the top was completed.
- The lanes' registers come 17 to 21 ps after the top's at SS in flat timing,
  while the clock reports put them within 5.3 ps of the top's mean; the
  cause was not traced. The skew across the hierarchy at FF keeps 8.9 ps of
  its limit, and the port skew at FF reads 41.2 of 44.4 ps.
