Run 019: a repeater in each lane's clock rib, rib drivers chosen for the slew at the pin, one new layout of the top
====================================================================================================================

Release 1.4 failed the project's flat timing at TT and FF on one check:
lane 2's clock pin saw 104.8 ps (TT) and 104.2 ps (FF) against the lane's
design slew of 100 ps. Each lane's rib ran 156 um of M6 along a channel
from a driver on the spine, some 2.5 kohm and 20 to 24 fF in the extracted
top, and the pin's edge followed that wire: 83.6 to 104.8 ps at TT from lane
to lane, lane 2's channel carrying the most neighbouring wires (24.1 fF
against 19.4 to 20.7 fF). The rib driver's size was chosen for the pin's
arrival alone. This run builds the rib for the slew at the pin as well, for
every partition copy, and lays the top out once more. The route is a new
layout of the top, not an ECO; the lanes and the combine are untouched.

What changed (21b2f7a)
----------------------

- A ``BUFx12f_SL`` repeater stands in each lane's channel 0.45 of the way
  from the spine to the lane's clock pin, so the pin is driven over some
  86 um of wire.
- Each rib driver (the lanes' on the spine, the combine's beside its pin)
  takes, among the sizes whose slew at the partition's clock pin stays within
  80% of the partition's design slew at SS and at FF on the trial global
  route, the one whose arrival comes nearest its target. If no size does, the
  stage stops with an error that lists every size's slews.
- The spine's buffers are ``BUFx12f_SL`` (``BUFx16f_SL`` before): on the
  trial global route they brought the lanes' pins 3.7 ps earlier at SS.
- The root pads of the top's register tree end with a last pad whose size
  lands the tree's mean nearest its aim (whole pads alone left up to half a
  pad of 15.5 ps), and the aim lies ``root_lead`` = 23 ps ahead of the
  partitions' registers as their latency at the design slew puts them (10 ps
  before). The lanes' pins now see some 40 ps against that design slew of
  110 ps at SS, where the lane's registers come 7 to 9 ps earlier, so the
  top leads their real mean by some 16 ps, as in release 1.4.
- Hold repair after the tree and on the global routes keeps 12 ps of margin
  at the top (15 ps before; the partitions keep 15 ps).

Trials
------

Each trial below is the top laid out from its synthesis with the lanes and
the combine of release 1.4, judged on the trial global route inside the
clock stage (``partitions ask for`` is the latest partition's pin arrival
plus its latency at SS, which sets the root pads), and the later ones to
the routed top, its own hold buffers and flat timing. They ran in working
copies outside the repository, from the files of the commit they led to.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - each rib driver beside its lane's pin (no repeater)
     - pins at 19 to 30 ps of slew, but the partitions ask for 571.4 ps at
       SS against 494.1 ps: the spine's half nets then carry the channels'
       wire, and their ends came 30 to 50 ps later (8 root pads)
     - no
   * - the same driver 0.4 and 0.2 of the way along the channel
     - 545.0 and 540.9 ps asked; at 0.2 the south half net's guides ran
       partly on M2 and M3, and its ends saw 105 to 169 ps of slew at SS
     - no
   * - a repeater 0.5 along each channel, spine ``BUFx16f``
     - pins 32 to 35 ps (trial route), 507.1 ps asked: a fourth root pad
     - no, led to the next
   * - repeater at 0.45, spine ``BUFx12f``, the lane's design slews lowered to
       60 / 55 / 55 ps so that its latency matches the new edge
     - new budget views moved the top's placement (register tree 9 ps later,
       11 gates moved against 5); flat timing PASS at every corner and mode
       (pins 34.3 to 45.1 ps), but the top's own hold buffers missed 10% in
       all four layouts: 11.06% (top 24 ps ahead of the asked arrival),
       10.43% (10 ps), 10.28% (aim 16 ps, a last pad landing 11 ps), 10.26%
       (the same with a 12 ps hold margin)
     - no
   * - the same with the design slews of release 1.4 (110 / 100 / 100 ps),
       ``root_lead`` 23 ps, hold margin 12 ps
     - placement as release 1.4's; flat timing PASS at every corner and mode,
       lanes' pins 34.0 to 45.4 ps; top's own hold buffers 4,669, 9.40%;
       routed setup +45.6 ps at SS
     - yes

The guard on the rib drivers was seen to stop the stage on a bad input: the
clock stage of the kept trial, run with the lane's design slews at 40 ps (SS)
and 30 ps (FF), ended with ``no rib driver keeps the slew at u_lane0/clk
within 80% of the design slew (40 ps at SS, 30 at FF)``, listing each of the
18 sizes at 34.8 to 35.2 ps (SS) and 31.0 to 31.1 ps (FF).

The call
--------

``git clone``, an empty build folder linked as ``build/``, and ``make
signoff`` at 21b2f7a with ``THREADS=4`` and ``SIGNOFF_JOBS=6`` (the
defaults), started at 01:27 UTC; its last step ended at 03:31 UTC and it
exited 0. The layouts of all three levels took 11 minutes. The lane's and
the combine's ``6_final.gds`` are those of release 1.4 byte for byte
(compared by MD5), and the top's layout repeated the kept trial's: the same
clock-stage log figures, routed summary and flat-timing summaries.

.. code-block:: text

   SIGNOFF PASS fre_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check ran at every level (the clone stood beside the lock) and
passed. At the top: setup +46.2 ps (func, SS), hold +8.9 ps (func, FF) and
+5.0 ps (4.975 ps, shift, FF), port skew 19.9 ps at SS and 19.0 ps at FF,
static drop 0.973% on VDD and VSS, power 287.88 mW on the workload, 21,393
cells of 3,325.7 um2. Mutants 30 of 30 and 20 of 20 in control logic. The
partitions' figures equal release 1.4's.

The own scripts in the same call:

- Targets: all met at every level. The top's own hold buffers 4,669 of
  312.6 um2, 9.40% (140 of them from the shift-mode stage); lane 4.52%,
  combine 4.13%; whole design 5.27% (figure). SLVT 9.94% at the top.
- Four-state reset (``make xprop``): no control output unknown in 5,696
  cycles.
- Scan shift (``make scan-sim``): 10 of 10, 10 of 10 and 64 of 64 chains.
- Flat timing: PASS at SS, TT and FF in both modes. Clock-port slew: lanes
  37.4 to 45.4 ps at SS, 34.8 to 42.2 ps at TT, 34.0 to 41.4 ps at FF
  (design 110 / 100 / 100 ps); the combine 26.8 / 20.9 / 18.3 ps (design 35
  / 25 / 25 ps). Setup +9.9 ps (SS func), hold +10.1 ps (FF shift); skew
  across the hierarchy 77.8 ps at SS and 75.5 ps at FF (shift 91.1 and
  71.8 ps); insertion at SS 552.5 ps (clk_core), 574.8 ps (clk_ctrl) and
  588.2 ps in the shift mode; every lane copy's port budgets hold. The
  top's registers' mean at SS is 481.9 ps and the lanes' 485.9 to 494.2 ps.
- ``make top-clock`` and ``make clock-reports`` ran; the excerpts in
  runs/clock/ are from this build.
- ``make aims``: 17 of 25 met. Missed: the I/O reference against the
  baseline layout of run 017 (seven aims; against release 1.4 it moved by
  -0.7 to +0.1 ps) and the top's shift-mode sign-off hold, 4.975 ps against
  at least 5 ps.

Release runs
------------

``signoff run --release`` of each level on the same build, with their own
``--out`` folders under ``build/release``, the partitions' beside the top's
whole run: SIGNOFF PASS for the lane (29 checks, ``-j 3``), the combine (29,
``-j 3``) and the top (30, ``-j 4``, its ``record`` check passing against the figures
that the whole run recorded). ``make handoff`` built all 47 views from the
same build; its manifest lists no FAIL (the flat-timing reports at every
corner and mode read PASS). ``make signoff-consoles`` with
``RELEASE_DIR=build/release`` copied the consoles into runs/signoff/.

Open
----

- The top's shift-mode hold at FF, +5.0 ps in sign-off, is thin; it sits
  on the control loads that the shift-mode stage repairs with a 10 ps
  margin on the flow's own extraction.
- The lanes' design clock-port slew stays at 110 / 100 / 100 ps, well above
  the 34 to 45 ps that their pins now see, so the views' latency is 7 to 9
  ps later at SS than the registers' real arrival; the top's balance counts
  with it (``root_lead``). Values at the real edge missed the hold-buffer
  target in the four trials above.
- Mutant survivors in the partitions (lane 2, combine 1 by the own bench)
  are as in release 1.3.

CI
--

``make ci`` through ``.ci/run`` in a fresh clone at 21b2f7a with an empty
HOME and an empty build folder: 11 passed, 0 failed.
