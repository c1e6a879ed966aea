Run 020: the partitions' metal past their outlines, blocked at the top's last routing stage; a check of metal gaps over the whole die
=====================================================================================================================================

Release 1.5's top GDS broke the kit's rule M3.S.1 (least spacing 18 nm) at
(300.356, 543.264) um, which sign-off's DRC did not show. This run finds the
cause, mends it for every partition copy, adds a project check that
measures every metal gap of each level over its whole die, and builds
a candidate for release 1.6, which is not signed off yet.

The fault
---------

The layouts of 7efcff8 (release 1.5's, built again here from an empty
build folder) were measured with a working draft of the gap check (the same
rule as scripts/metal_gaps.drc: every gap below the layer's least spacing,
euclidean, on the merged layer, M1 to M9). The lane and the combine had
none (the committed check, ``make gaps``, later read the same on those same
partition layouts); the top had one place on M3, two edge pairs, which the
draft printed as

.. code-block:: text

   M3 18nm: 2 pairs
     300.350375,543.257 (300.33675,543.257;300.364,543.257)|(300.366,543.271;300.348,543.271) props={}
     300.357,543.271 (300.33675,543.257;300.369,543.257)|(300.366,543.271;300.348,543.271) props={}

The edge at y = 543.257 um is the top of an M3 pad of lane 3 (u_lane3 sits
at y = 419.04 um, its outline ends at 543.24 um); the edge at 543.271 um is
the line end of a top wire (net ``_06057_``), 18 nm wide. The pad belongs to
a via stack of the lane's power grid on its north rail. That rail lies on
the outline, so the stacks on it stand half outside: measured on the
partitions' GDS, every piece of metal or cut past the outline is on the
north and south edges, M3 pads 17 nm out, M4 12 nm, M5 23 nm, V1 to V4 cuts
9 to 12 nm, and the M1 and M2 rails 9 nm (the lane has 145 such stacks, the
combine 20). The abstract that the top was built with blocked each layer up
to the outline and no further (flow/abstract.tcl cuts the bloated blockage
back to the outline for the pin windows), so the top's router kept its
spacing from the outline, 31 nm from it here, and not from the pad. The
two edges that face each other are 18 nm long, and the flow's deck that
sign-off runs passes over a gap with an edge of 36 nm or less on either
side in its M1 to M3 spacing rules; sign-off also reads a sample of
windows at this size.

The mend
--------

- scripts/abstract_overhang.py reads a level's GDS and adds each piece of a
  routing or cut layer outside the outline to the abstract as a blockage of
  its own (views/routed/LEVEL.lef, and the top's hand-off abstract), and
  lists the pieces (views/routed/LEVEL.overhang.txt). It stops where a
  piece touches a signal pin. Lane: 16,218 pieces (V0 3,826, V1 10,928 of
  them, from the cells on the edge rows); combine: 4,160.
- First attempt (03d6f99): the top read those abstracts in every stage.
  The top's router left 0 violations and the gap check found none at any
  level, but the top placed and clocked differently (its own hold buffers
  4,235, 9.17%) and flat timing failed at SS: skew across the hierarchy
  107.4 ps (func) and 111.2 ps (shift) against 100 ps, insertion in the
  shift mode 607.6 ps against 595 ps. The sign-off runs of that layout, in
  one ``make signoff`` at 7b5c83f in a fresh clone (129 minutes, exit 2 on
  flat timing alone), read SIGNOFF PASS for the lane (28 checks), the
  combine (28) and the top (29); ``make aims`` met 20 of 25. Not kept.
- Kept (095a741, mended in 78bddc6 below): the top's stages read the
  abstracts blocked up to the outline, as release 1.5's did, and a stage
  after the limits stage (flow/overhang_eco.tcl, ``5_5_overhang``) blocks
  every listed piece, rips up each top net that has a segment or via within
  0.2 um of a piece on the same layer at any copy, routes those nets again
  and checks the routes against the pieces. It stops if any router
  violation is left. At 095a741 it blocked the 20,378 pieces at the 5
  copies as 69,032 blockages of the top's own and took them out before
  saving; it rerouted 217 nets, and the router read 3 violations before
  (the M3 gap above on ``_06057_``, two reports, and a corner spacing on M3
  at (303.07, 419.01) um, by lane 3's south edge) and 0 after.

The checks
----------

- ``make gaps`` (scripts/metal_gaps.drc) measures, over the whole die of
  each level, every pair of edges on M1 to M9 closer than the layer's least
  spacing in the kit's rules (18, 24, 32 and 40 nm), euclidean, whatever
  the edge lengths. It is one of ``make signoff``'s own steps. It does not
  measure the wider tip-to-side and tip-to-tip rules of M1 to M3, nor the
  cut layers. On the top it takes some 8 minutes.
- tests/layout_scripts.py (``make layout-scripts-test``, a CI step) draws
  small layouts: the gap check fails on M3 line ends 14 nm apart and on M5
  edges 20 nm apart and passes both at 18 and 24 nm; the abstract script
  blocks a pad and a rail past the outline, lists them, and stops at metal
  on a signal pin. The gap check was also seen to fail on the layout of
  7efcff8, as above.
- ``signoff run signoff/fre_top.toml --only drc --seed 1`` on the first
  attempt's layout: PASS, on 491 of the die's 2,451 windows, in 71 minutes
  at ``-j 4``. By the extent of the cells in each window, none of the drawn
  windows came within 6.5 um of (300.356, 543.264) um on that layout, so
  the run says nothing of that place there. The same run on the layout of
  7efcff8 was stopped before its end, since the next build was replacing
  the files that it read; it was not seen to fail here.
- No pending row stands for sign-off's DRC: its help says that a row under
  which nothing fails must be removed, and the drc check passes. A probe of
  such a row on the lane's drc alone ran into its time-outs of 20 and 25
  minutes beside other runs and settled nothing. The README says what the
  command's DRC reads and that the gap check stands in for the rest.

The calls
---------

``git clone``, an empty build folder linked as ``build/``, and ``make
signoff`` at 7b5c83f with ``THREADS=4`` and ``SIGNOFF_JOBS=6`` (the
defaults): 129 minutes, exit 2, flat timing having failed on the first
attempt's top (above). Its partition steps stand for release 1.6, since
095a741 changes nothing that the partitions' stages read:

.. code-block:: text

   SIGNOFF PASS fre_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's and the combine's ``6_final.gds`` are byte for byte those of the
build of 7efcff8 above (compared by MD5), and their figures equal release
1.5's (lane setup +14.6 ps, hold +12.8 ps; combine +16.8 / +13.0 ps).
Release runs of both, beside that call: SIGNOFF PASS, 29 checks each.

In the same clone, after ``git pull`` to 095a741: ``make signoff-layout``
(16 minutes; only the top's stages ran, from its floorplan, since the
top's abstracts are now named ``.outline.lef``), then side by side the
top's whole run (``make signoff-fre_top``, ``--record``), its release run
(``-j 4``, started ten minutes later) and the own steps of ``make
signoff`` (targets, ``xprop``, ``scan-sim``, ``flat-timing``,
``top-clock``, ``clock-reports``, ``gaps``); ``make aims`` was to follow
the runs and did not run. The top's ``6_final.def`` and ``6_final.gds`` are byte for byte
those of the build of the same tree in the working copy, and its placed
picture is release 1.5's.

.. code-block:: text

   SIGNOFF FAIL fre_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run (95 minutes) failed the routing check alone: 85
spacing items, 84 on M4 and 1 on M5, between top wires and u_lane1 or
u_lane3 along their north edges, for example ``_06091_ and inst:u_lane1 at
292.224 271.122 um``. Sign-off reads the partitions' abstracts with the
pieces, where each piece joins the blockage over the outline and so counts
as wide metal (72 nm on M4 and M5); the stage of 095a741 had blocked the
pieces as small blockages of the top's own, which the router held to the
least spacing alone. Every other check passed, drc (on 491 windows) and lvs
among them: setup +45.8 ps (func, SS), hold +9.0 ps (func, FF) and +4.7 ps
(4.653 ps, shift, FF), port skew 20.4 ps at SS and 18.8 ps at FF, static
drop 0.973%, power 287.89 mW, 21,393 cells of 3,325.7 um2 (runs/signoff/020/).
The top's release run, started beside it, was stopped once this was known.

The mend (78bddc6): the stage adds each piece to its partition master's
blockages in the database, as the abstract with the pieces has them, and
keeps them. Built in the working copy: the router read 93 violations
against the pieces before the reroute and 0 after, with the same 217 nets
rerouted; flat timing PASS at every corner and mode (skew 77.9 ps SS func,
91.3 ps SS shift, insertion 552.3 / 575.4 ps, shift 588.8 ps); the top's own
hold buffers 4,669, 9.40%. ``signoff run signoff/fre_top.toml --only
routing`` on it: PASS, 6 of 6 items, in 17 minutes at ``-j 12``
(SIGNOFF PARTIAL, as such a run reads). ``make gaps`` on it: none below the
least spacing on M1 to M9 (runs/gaps/fre_top.txt). The whole and
release sign-off runs of this top have not run: at some 95 minutes they did
not fit before the end of the working time.

The own steps on the build of 095a741 (whose placement and clock tree the
top of 78bddc6 keeps):

- Targets: all met at every level. The top's own hold buffers 4,669 of
  312.6 um2, 9.40%; lane 4.52%, combine 4.13%. SLVT 9.94% at the top.
- Four-state reset: no control output unknown in 5,696 cycles. Scan shift:
  10 of 10, 10 of 10 and 64 of 64 chains.
- Flat timing: PASS at SS, TT and FF in both modes. Clock-port slew: lanes
  37.4 to 45.4 ps at SS, 34.8 to 42.2 ps at TT, 34.0 to 41.4 ps at FF; the
  combine 26.9 / 20.9 / 18.3 ps. Setup +9.9 ps (SS func), hold +10.1 ps
  (FF shift); skew across the hierarchy 77.8 ps at SS and 75.4 ps at FF
  (shift 91.4 and 72.1 ps); insertion at SS 552.4 ps (clk_core), 575.1 ps
  (clk_ctrl) and 588.8 ps in the shift mode. Release 1.5 read 77.8, 75.5,
  91.1, 71.8, 552.5, 574.8 and 588.2 ps.
- ``make gaps``: none below the least spacing on M1 to M9 at any level
  (runs/gaps/).
- ``make aims`` was not run on this build.
- ``make top-clock`` and ``make clock-reports`` ran; the excerpts in
  runs/clock/ are from the build of 095a741.
- ``make handoff`` on the build of 095a741: 47 views, no FAIL in the
  manifest; the abstracts in it carry the blockages past the outline.

CI
--

``.ci/run`` in a fresh clone at 0633825 with an empty HOME and an empty
build folder: 12 passed, 0 failed (``layout-scripts`` is the new step), in
8 minutes. 78bddc6 changes only the top's overhang stage, which CI does not
run.

Open
----

- Sign-off's DRC samples windows at the top and its deck passes over gaps
  at short edges on M1 to M3; ``make gaps`` covers each metal layer's least
  spacing over the whole die, not the wider tip-to-side and tip-to-tip
  rules nor the cut layers.
- The top's placement and clock tree are built against abstracts without
  the pieces past the partitions' outlines; only the last routing stage
  sees them. A top built against them in every stage missed flat timing
  (first attempt above), and why its clock tree came out so different
  from so small a change was not traced.
- The top's shift-mode hold, the lanes' loose design slew and the
  partitions' mutant survivors stand as in release 1.5.
