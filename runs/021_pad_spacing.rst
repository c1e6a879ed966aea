Run 021: metal spacing at short edges over the whole die, and the power grid's M3 via pads drawn taller
========================================================================================================

Issue 31 asked for the gaps at short edges that the flow's deck passes over
to be measured. This run adds a deck that measures them over the whole die
of each level, which sign-off's drc now runs as the project's own deck,
finds faults at every level, mends them in a stage after routing, and
builds every level from an empty build folder in a fresh clone of def491c,
where the whole and release sign-off runs of all three levels ran.

The deck
--------

rules/metal_spacing.drc (16880d0) measures on the merged metal of the whole
die, in tiles of 20 um that each read 0.2 um around them:

- each metal layer's least spacing, euclidean (M1 to M3 18 nm, M4 and M5
  24 nm, M6 and M7 32 nm, M8 and M9 40 nm), as scripts/metal_gaps.drc did;
- on M1 to M3: an edge of 36 nm or less facing an edge over 36 nm (S.2,
  25 nm), two edges of 36 nm or less (S.3, 27 nm), two of 24 nm or less
  (S.4-5, 31 nm), in projection, and corners with no common projection
  (S.6, 20 nm);
- line ends along M4 to M7 (S.2, 40 nm);
- on M8 and M9: an edge under 80 nm facing one of 80 nm or more (S.2,
  43 nm), two edges under 80 nm (S.3, 46 nm).

It does not measure M4 to M7 S.3 to S.5 (line ends on adjacent tracks,
parallel run length), the width-dependent M8 and M9 rules S.4 to S.8, or
any cut layer.

Each level's configuration names it under ``[decks] own``, so that
sign-off's drc runs it on the whole GDS, on one thread, beside the flow's
deck on its windows; ``make gaps`` runs it alone. Deep mode took over half
an hour on the top's M1 alone before it was stopped; the tiled flat mode
took 6 minutes 16 seconds on 4 threads for the whole top and 75 seconds for
a lane, and gave the same count as deep mode on the lane of 78bddc6
(2,856).

tests/layout_scripts.py, a CI step, draws small layouts and sees the deck
fail on M3 line ends 14 nm apart, on M5 edges 20 nm apart, on a via pad's
34 nm side 21 nm from a wire and a line end 24 nm from a long edge
(M3.S.2), on M4 line ends 30 nm apart, on M3 corners 15 x 10 nm apart and on
a 60 nm M8 line end 42 nm from a long edge, and pass the same shapes drawn
at the rules' spacing.

What it found
-------------

On the layouts of 78bddc6 (run 020's): every fault was M3.S.2, 784 in the
combine, 2,856 in a lane and 14,835 at the top, with every other rule at 0.
Each was a side of one of the power grid's M3 via pads, 34 nm long, 21 nm
from a wire on the next track (measured: every S.2 pair of the combine had
a short edge of 34 nm and a gap of 21 nm). The stacks from the M2 rails to
the straps leave pads 90 nm wide and 34 nm tall (the M2-M3 via's 90 x 28 nm
box and the M3-M4 via's 80 x 34 nm box). The technology LEF gives the
router 18 nm from such a side.

The mend and the attempts
-------------------------

1. Pads drawn 38 nm tall in the grid stage (not committed). The partitions
   and the top were routed anew. In the combine, 16 line ends then stood
   24 nm from a pad's top or bottom edge, now 2 nm nearer; with blockages
   7 nm tall above and below each pad the deck found no fault at any
   partition. But the combine, whose own routed timing met (+10.3 ps at
   SS), missed by 27.5 ps in flat timing at SS on three adder ends, where
   the session's timer added the delay of inputs that switch together
   (13.9 and 12.2 ps on two cells of the path) once the top's clock path
   had widened the arrival windows; and the top, laid out anew, left lane
   1's port ``seq_headroom1[3]`` 7.3 ps short of its outside hold budget at
   FF.
2. A stage after the ECO stage (flow/pad_eco.tcl), with the top laid out
   anew on the new views (not committed). The partitions met as before
   (lane +6.3 ps, combine +10.5 ps at SS) and the deck found no fault in
   them; but their timing views differed from the old ones in the last
   digits (2.2456 against 2.246 in an index), the top placed and clocked
   differently, its own hold buffers came to 5,949 (11.56% of its own cell
   area, target under 10%), and flat timing failed at FF (skew 108.6 ps
   against 100).
3. Kept (def491c): the same stage, and the top laid out against the
   partitions' views at timing closure. Each partition's finish stage also
   runs on the ECO stage's result (5_5_closure); its views (views/routed)
   and clock-port latencies are byte for byte those of 78bddc6, so the
   top's stages up to its limits stage are unchanged. The pad stage
   follows (5_4_pads), then the final stage; sign-off, flat timing, the
   clock reports and the hand-off read the final database's views
   (views/final). The top's own pads get the same stage after its overhang
   stage (5_6_pads).

The stage adds to each pad a box of its net 38 nm tall, so that its sides
are long edges and 18 nm holds beside them. It reroutes every signal net
with M3 within 25 nm above or below a pad or 20 nm beside it, with
blockages 7 nm tall above and below every pad that keep line ends 25 nm
from the pad's top and bottom edges, and removes the blockages before it
saves.

.. list-table::
   :header-rows: 1

   * - Level
     - Pads
     - Nets rerouted
     - Router violations before and after
   * - fre_lane
     - 26,839
     - 418
     - 281, 0
   * - fre_combine
     - 7,678
     - 171
     - 104, 0
   * - fre_top
     - 28,830
     - 380
     - 349, 0

The partitions' pads past their north and south outlines now stand 19 nm
out on M3 (17 before); the top's overhang stage reroutes 217 nets near
them, as in run 020.

The top's whole run of def491c, and the limits after the pad stage
--------------------------------------------------------------------

In a fresh clone of def491c with an empty ``build/``, ``make
signoff-layout`` built every level (21 minutes); every GDS and database
came out byte for byte as in the working build. The whole runs read
SIGNOFF PASS for the lane and the combine (28 checks each), and the release
runs SIGNOFF PASS (29 each). The top's whole run, beside its release run
and the partitions' release runs, was killed by the machine's memory limit
after an hour (the sign-off process held 12 GB), with its drc still
running; of its groups that had ended, electrical had failed: two pins
broke the slew limit at every corner and mode, a clock gate's enable in the
control registers (517.4 ps at SS, against 320 ps) and lane 3's
``scan_in[6]`` (335.5 ps, against 319.8 ps), both on nets that the pad
stage had rerouted after the limits stage. Its release run was stopped.

09e3c0a makes the pad stage extract, count the broken slew and capacitance
limits and run the routed repair as the limits stage does, while its
blockages still steer the router. Top: 2 broken after the reroute (the
same two pins, 512.7 and 332.6 ps against the constraints' 256 ps), 0
after repair; the top now has 21,395 cells. The partitions had none, and
their databases came out byte for byte as at def491c, so their sign-off
runs of def491c stand for 09e3c0a.

The build of record
-------------------

The clone was pulled to 09e3c0a and ``make signoff-layout`` run again: the
top from its pad stage on (7 minutes); its GDS is byte for byte that of the
working build. Then the top's whole run (``--record``, 7 jobs) and its
release run (5 jobs) ran side by side, and nothing else.

The top's whole run read SIGNOFF PASS, 29 checks (75 minutes): setup +43.7
ps (func at SS), hold +2.2 ps (shift at FF; func at FF +9.0 ps), static drop
0.973% on VDD and on VSS (limit 1.5%), port skew 20.8 ps at SS and 19.4 ps
at FF (limit 44.4 ps), power 287.9 mW on the workload; drc passed with the
metal spacing deck's 29 rules on the whole die and the flow's deck on its
windows; electrical 13 of 13. The top's release run read SIGNOFF PASS, 30
checks (87 minutes).

Moved against run 020's top (095a741): setup +43.7 ps (+45.8), hold in the
shift mode at FF +2.2 ps (+4.7), the rest within 0.1 ps or unchanged; 21,395
cells (21,393), of 3,326.4 um2 (3,325.7).

The own scripts ran on the working build, whose every GDS, DEF and SPEF has
the same sum as the clone's:

- flat timing PASS at SS, TT and FF in both modes: setup +10.5 ps (SS,
  func), hold +13.1 ps (FF, func) and +8.4 ps (FF, shift); skew across the
  hierarchy 77.7 ps (SS) and 75.7 ps (FF), in the shift mode 91.3 and
  72.5 ps, limit 100 ps; insertion 551.8 ps (limit 595) and 575.3 ps for the
  control clock (limit 714), in the shift mode 588.9 ps (limit 595); every
  lane port within its budget, the least 0.7 ps (lane 1,
  ``seq_headroom1[1]``, outside hold at FF; 1.4 ps in run 020);
- targets: the top's own hold buffers 4,669 (9.40% of its own cell area),
  SLVT 9.94%; lane 4.52%, combine 4.13%; utilization 51.1% and 53.4%;
- the four-state reset check: no unknown control output in 5,696 cycles;
  scan shift: 10, 10 and 64 chains of the three levels pass;
- ``make top-clock`` and ``make clock-reports`` ran (runs/clock/, from
  this build);
- ``make gaps``: no fault on M1 to M9 at any level (runs/gaps/).

``make aims`` in the clone after the sign-off runs: 17 of 25 aims met, as in
run 019; missed: signoff_hold_fre_top_shift, io_reference_clk_core_SS, _TT
and _FF, io_reference_clk_ctrl_SS, io_reference_clk_shift_SS, _TT and _FF.
The clone's own steps after its sign-off runs were stopped, since the
working build had run them on the same files.

CI (``.ci/run`` in a fresh clone of 09e3c0a with an empty HOME): 12
passed, 0 failed.
