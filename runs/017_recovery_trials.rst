Run 017: views at a design clock-port slew, chains by clock branch, the shift mode judged
=========================================================================================

The recovery job for release 1.4 asks for fewer hold buffers at the top and
more margin, on the same function, ports and outline. This run takes its
first steps and judges each idea on the top at the clock stage and global
route, then carries one candidate to a routed layout and a whole sign-off run
of the top. The partitions keep the layouts of release 1.3: their DEF, SPEF
and databases came out byte for byte the same in every trial.

What was read first
-------------------

- The partitions' views. Their clock arcs are tables over the clock pin's
  transition, and writing a lane view at 0 and at 100 ps of input transition
  gave the same file. The top's timer and sign-off therefore read the views
  at the real slew already: at ``u_lane2`` the hold time of its worst port
  was 207.06 ps at the routed top's 97.9 ps and 189.21 ps with the slew forced
  to 0. What was off is the clock-port latency report, one figure taken with
  an ideal edge, which the top's clock stage balances against and the budget
  views count from.
- The shift mode's clock. The earliest sink is the control clock's divider,
  which taps the tree some 300 ps early and sat on a scan chain. Without it
  the spread in the shift mode at SS was 90.7 ps in release 1.3.
- The worst hold ends at the top (``scripts/hold_ends.py`` on the routed
  top's min paths). In release 1.3 the worst shift-mode end at FF, +2.8 ps,
  was a scan link from the weight commit (core clock) into the register file
  (control clock), which share their clock path only down to the fourth
  stage of the tree (144.8 ps of 294 ps) and pay 16.1 ps of derate below it.
  After the chains were stitched again, the tile parameters' set copies led
  the count: a set copy is clocked some 70 ps after its shadow at FF on the
  global route, with 85 ps of shared path and 24 ps of derate paid.

Changes
-------

- The views' clock-port latency is taken at a design slew per partition and
  corner (lane 110/95/95 ps, combine 35/25/25 ps at SS/TT/FF), and the budget
  views meet their targets at that slew. Flat timing fails where a copy's
  clock pin sees a slower edge. Seen to fail with the lane's value at SS set
  to 95 ps: ``make CLOCK_PORT_SLEW_fre_lane_slow=95 flat-slow-func`` on
  release 1.3's layouts printed ``u_lane2 clock-port slew 99.9 ps, over the
  design 95 ps`` and ``result: FAIL``.
- Flat timing judges insertion delay and skew in the shift mode too, with
  ``clk_shift`` held to the core clock's 595 ps. On release 1.3's layouts the
  shift mode at SS now fails: ``skew across the hierarchy 396.7 ps, over
  100``, from the divider on its chain (``make flat-slow-shift``).
- The divider stays a plain flop, off the chains, and flat timing lists it
  apart as a clock generator in both modes.
- The clock stage stitches the top's own chains again after the tree is
  built, in the order of a walk down the shift clock's tree, nearest branch
  first by the centre of its flops (``flow/scan_by_clock.tcl``). The chains
  keep their count, their pins and a length of at most 375, and the
  partitions' chains are left alone. No lockup latch is used.
- The root pads stop where the top's registers come nearest 10 ps ahead of
  the partitions', and rib drivers start at BUFx8.

Trials at the clock stage and global route
------------------------------------------

Trials 017a to 017d read views at a first choice of design slews (lane 100
and 90 ps, combine 30 and 20 ps at SS and FF), 017e to 017i the values above
but 105 ps for the lane at SS. The top was placed four times: for 017a and
017b, for 017c and 017d (the divider off the chains changes the netlist),
for 017e to 017i (the final views), and for the candidate 017j, whose lane
view at 110 ps changed the placement's inputs again. Hold buffers are those that repair
names ``hold<N>``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Root pads, top mean at SS
     - Hold buffers after the tree / after global route
     - Kept
   * - 016
     - release 1.3
     - 3, 481.6 ps
     - 4,372 / 9,687
     -
   * - 017b
     - views at the design slew only
     - 4, 501.5 ps
     - 4,399 / 10,830
     - yes
   * - 017a
     - and chains by clock branch, walk by driver place
     - 4
     - 2,034 / 6,301 (321 gcell edges over)
     - changed: the divider on a chain fed its successor's scan input from
       the net that makes the control clock, and the control registers came
       44 ps after the core's
   * - 017c
     - divider off the chains, walk by the centre of each branch's flops,
       a repeater on the spine
     - 4
     - 2,157 / 6,959 (7 over)
     - chains yes, repeater no
   * - 017d
     - 017c with repair at the clock stage on global-route parasitics
     - 4
     - 6,015 / 7,077
     - no
   * - 017e
     - spine at double width, no repeater
     - 2, 473.8 ps
     - 2,103 / 6,941
     - no, see below
   * - 017f
     - 017e with the repeater
     - 3
     - 2,158 / 7,089
     - no
   * - 017g
     - single width, no repeater
     - 4, 504.3 ps
     - 8,256 after global route
     - no, see below
   * - 017h
     - 017g with the late control-clock gates moved too
     - 4
     - 7,541 after global route
     - no: register file at 700 ps in the shift mode
   * - 017i
     - root pads 10 ps ahead of the lanes, ribs from BUFx8
     - 3, 488.8 ps
     - 7,556 after global route
     - yes

The walk by the centre of each branch's flops kept the scan links at 22.0 mm
(18.2 mm by location, 33.1 mm walking by the drivers' places), with 14 links
over 150 um. After it, 32 hold buffers sit on scan links, against 3,740 in
the class count of run 011.

The double-width spine (017e) brought the lanes' clock pins 21 ps earlier on
the trial global route, but the router kept the wide wires at the least width
and dropped the double spacing with them (DRT-9973). The tree was therefore
balanced on estimates the layout never got: flat timing put the lanes 24 ps
after the top (skew across the hierarchy 112.9 ps at SS) and lane 2's clock
pin at 126.7 ps. The repeater (017c, 017f) made the partitions ask for 4 to
8 ps more on the trial route, and repair on global-route parasitics at the
clock stage (017d) left more buffers, not fewer.

At single width the top took a fourth root pad to wait for the lanes (017g).
Flat timing of that layout in the shift mode at SS read skew 81.1 ps, but
insertion 602.8 ps over 595, from the register file's shift-vector bytes on
late control-clock branches (mid 561.0 ps against the top's mean of
509.7 ps), and clock slew 137.0 ps at lane 2 and 42.3 ps at the combine,
whose ribs the trim had given BUFx4f. Scan shift passed, 64 of 64 chains
(``make scan-sim-top``). Moving the late control-clock gates to earlier nets
as the core clock's are moved (017h) put some of those bytes at 700 ps in the
shift mode. With three pads (017i) the shift mode at SS read insertion
606.2 ps and skew 99.0 ps, and lane 2 106.1 ps of clock slew.

The first candidate (017j)
--------------------------

The first candidate is commit 80421aa: 017i with the lane's design slew at SS
raised to 110 ps, which changed the lane's slow view and so the top's
placement. It was built in a working folder with ``THREADS=4`` from
017i's partitions, whose layouts are release 1.3's byte for byte.

.. code-block:: text

   fre_top after the tree: 4 clock pads at the root, 5 partitions on the spine, 2304 hold buffers of 174.8 um2, 0 in chains
   fre_top routed at slow: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 46.4 ps, mean register arrival 500.5 ps, skew 349.1 ps
   fre_top routed at fast: setup WNS 139.3 ps, TNS 0.0 ps, hold WNS 15.3 ps, mean register arrival 338.1 ps, skew 252.4 ps
   fre_top routed: 0 router violations after fill, 6352 hold buffers

Its placement put the register tree 10 ps earlier than 017i's, so the pads
stopped at four, with the top's registers 4.6 ps ahead of the lanes.

Targets (``make targets-top``): the top's own hold buffers 6,352 cells of
440.4 um2, 12.92% of its own cell area (release 1.3: 9,687, 19.23%); flat,
1,186.8 of 20,182.7 um2, 5.88% (7.09%); SLVT 9.54% (8.29%). The lane and
the combine are unchanged at 4.52% and 4.13%.

Flat timing (``make flat-timing``) passes at SS in both modes and fails at
TT and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 016)
     - 017j
   * - insertion, SS: ``clk_core`` / ``clk_ctrl`` / ``clk_shift``
     - 561.5 / 580.0 / 594.2 ps
     - 571.0 / 582.7 / 580.0 ps
   * - skew across the hierarchy, SS func / FF func / SS shift / FF shift
     - 88.2 / 91.1 / 396.7 / 277.8 ps
     - 67.6 / 75.5 / 67.6 / 63.0 ps
   * - flat hold WNS, SS / FF (both modes)
     - 25.9 / 13.3 ps (func), 2.8 ps (shift, FF)
     - 27.6 / 13.3 ps
   * - I/O reference ``clk_core``, SS / TT / FF
     - 481.5 / 381.0 / 328.3 ps
     - 501.1 / 396.9 / 342.5 ps
   * - I/O reference ``clk_ctrl``, SS / TT / FF
     - 478.0 / 363.6 / 302.2 ps
     - 497.3 / 377.3 / 312.3 ps
   * - I/O reference ``clk_shift``, SS / TT / FF
     - 483.0 / 381.1 / 327.5 ps
     - 500.3 / 395.0 / 339.9 ps

The misses at TT and FF are lane 2's clock slew, 95.4 ps against the design
95 ps, and one port budget: ``u_lane1`` output ``seq_headroom1[1]``, hold
outside the copy -3.3 ps at FF (2 ports short). The I/O reference moves by
14 to 20 ps, more than the aim's 10 ps, since the top's registers now wait
for the lanes instead of coming 17 ps ahead of them. A whole sign-off run of
the top on this layout was started and stopped once the second candidate
below passed flat timing; the 10 checks it had finished had passed.

Scan shift of the routed netlists (``make scan-sim``): 10 of 10, 10 of 10
and 64 of 64 chains. With one link broken on purpose in a copy of the top's
netlist (the 100th scan input, ``u_channel.combine_spec[33]``, tied to 0 by
``sed``) the same shift test, run by the command that ``make -n scan-sim-top``
prints with the copy's folder, exits 1: ``chain 59: length 375, first known
bit at cycle 355, 29 of 64 bits wrong`` and ``scan shift: 63 of 64 chains
pass``.

The routed top's own reports (``make top-clock``): hold at FF +15.3 ps in
both modes, setup at SS +33.2 ps in func. Over the 50 worst hold ends of the
shift mode at FF, the launch and capture clock paths share 81.3 ps on
average and pay 13.6 ps of derate below it; over the 100 of the functional
mode, 241.7 ps shared and 5.2 ps paid.

Trials on the candidate
-----------------------

- 017k: every clock gate of the top in SLVT (``ICGx1_ASAP7_75t_SL``) before
  the tree is built, since the register file's byte gates (RVT ``ICGx1``)
  took 43 ps to drive their two-level branches of 8 registers. Hold buffers
  rose to 7,463 after routing (setup +19.2 ps, hold at FF +15.3 ps), and the
  candidate already met the shift mode's insertion delay, so it was left out.
- 017m, on 017l: only the 80 control-clock gates in SLVT, aimed at the shift
  mode's insertion delay (588.2 ps in 017l, 6.8 ps inside the limit against
  the aim's 10 ps). Hold buffers rose to 6,790, setup at SS fell to +4.5 ps,
  and the shift mode at SS read insertion 610.9 ps and skew 97.9 ps: the
  tree builder balanced the faster gates into a different tree, whose
  register-file branches came later still. Left out.

The baseline (017base)
----------------------

The aims are judged against release 1.3's top rebuilt on the new views:
commit a714db9's files with the views' and flat timing's files of the head,
from run 016's partitions and top placement inputs, routed with
``THREADS=4``. Its root pads came to five (mean 505.6 ps at SS), since the
release's rule pads the top level with the lanes.

.. code-block:: text

   fre_top routed at slow: setup WNS 35.1 ps, TNS 0.0 ps, hold WNS 26.4 ps, mean register arrival 505.6 ps, skew 371.4 ps
   fre_top routed at fast: setup WNS 162.6 ps, TNS 0.0 ps, hold WNS 12.5 ps, mean register arrival 338.5 ps, skew 260.1 ps
   fre_top routed: 0 router violations after fill, 10498 hold buffers

Targets: 10,498 hold buffers, 19.38% of the top's own cell area; flat share
7.15%. Flat timing, judged as at the head, fails at every corner: lane 2's
clock slew (122.7 ps at SS, 101.9 ps at FF, against 110 and 100 ps),
three lanes' ``seq_headroom1[1]`` outside hold (-1.4 to -3.6 ps), and in the
shift mode the divider (skew 370.1 ps at SS) and insertion 600.2 ps. Its
skew across the hierarchy in the functional mode is 90.3 ps at SS and
89.4 ps at FF, and the I/O reference on ``clk_core`` is 507.6 / 399.8 /
343.6 ps. No sign-off run was made of it, so ``runs/aims_baseline.txt``
takes its sign-off, power and cell figures from run 016.

Followed downstream to the first pin that is not another hold buffer, the
baseline's hold buffers end on 3,370 scan inputs, 4,852 data inputs (2,653
in the tile parameters) and 2,276 other pins, mostly the partitions' inputs.
This count was made by a script outside the repository, run once on each of
the two routed databases, and it is not kept.

Over the worst hold ends after repair at FF (``scripts/hold_ends.py`` on
``make top-clock``'s reports) the baseline's 100 functional ends share
246.4 ps of clock path and pay 5.7 ps of derate below it, and its 50 shift
ends 255.6 ps and 6.1 ps. These are ends that repair brought to its margin,
so they show what is left, not what the buffers cured.

The candidate of record (017l)
------------------------------

Commit 7456b14 raises the lane's design slew at TT and FF to 100 ps. That
changes the lane's typical and fast views and the top from its clock stage
on; the placement is 017j's. Built from 017j's folder with ``THREADS=4``:

.. code-block:: text

   fre_top routed at slow: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 49.4 ps, mean register arrival 501.0 ps, skew 357.0 ps
   fre_top routed at fast: setup WNS 153.6 ps, TNS 0.0 ps, hold WNS 15.4 ps, mean register arrival 338.9 ps, skew 249.7 ps
   fre_top routed: 0 router violations after fill, 6175 hold buffers

Flat timing passes at SS, TT and FF in both modes, 6 of 6, every lane copy's
port budgets and clock slew included:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 016)
     - 017l
   * - insertion, SS: ``clk_core`` / ``clk_ctrl`` / ``clk_shift``
     - 561.5 / 580.0 / 594.2 ps
     - 567.1 / 590.5 / 588.2 ps
   * - skew across the hierarchy, SS func / FF func / SS shift / FF shift
     - 88.2 / 91.1 / 396.7 / 277.8 ps
     - 74.8 / 73.4 / 74.8 / 60.5 ps
   * - flat setup / hold WNS at SS, hold at FF
     - +9.9 / +25.9 ps, +13.3 ps (func), +2.8 ps (shift)
     - +9.9 / +27.6 ps, +13.3 ps in both modes
   * - I/O reference ``clk_core``, SS / TT / FF
     - 481.5 / 381.0 / 328.3 ps
     - 501.4 / 397.4 / 343.1 ps
   * - the top's own hold buffers, share of its own cell area
     - 9,687, 19.23%
     - 6,175, 12.83%
   * - hold buffers over the whole design (flat share)
     - 7.09%
     - 5.86%
   * - the top's SLVT share
     - 8.29%
     - 9.72%

Scan shift of the routed netlists: 10 of 10, 10 of 10 and 64 of 64 chains.
The same count of hold buffers by the pin they end on gives 44 scan inputs,
4,949 data inputs (2,721 in the tile parameters, 637 in the sequencer, 524
in the weight commit) and 1,182 other pins. The chains by clock branch took
almost all of the scan class; the data classes are as before.
Over the worst hold ends after repair at FF, the 100 functional ends share
254.7 ps of clock path and pay 4.6 ps of derate, the 50 shift ends 253.9 ps
and 6.3 ps.

Whole sign-off run of the candidate's top
-----------------------------------------

``make SIGNOFF_RECORD= signoff-fre_top`` on 017l's build, without
``--record``, with the partitions' sign-off reports of run 016 copied into
the build (their layouts are run 016's byte for byte, and the top's run reads
their verdicts and power). It took about 2.5 hours beside the trials.
Console in ``runs/signoff/fre_top_017l.txt``.

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 3396.2, recorded as 3655.6 (within 73.1)
   SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but one passed, the lock among them. The one that failed
compares the run's figures with those recorded for release 1.3 in
``runs/signoff.csv``: the top's cell area is 7.1% under the recorded
3,655.6 um2, outside the 2% the check allows. The layout is not signed off
until a run with ``--record`` records its figures, which is part of the
release's one-call ``make signoff``. Setup +29.5 ps, hold +11.0 ps at FF in
both modes (release 1.3: +2.2 ps in the shift mode), port skew on
``clk_core`` 23.0 ps at SS and 24.8 ps at FF (38.4 and 41.2 ps), power on
the workload 287.32 mW (287.48 mW).

Aims
----

``make aims`` on the candidate's build (``runs/017_aims.txt``): 24 of 25
met against the baseline. Missed: the top's own hold buffers, 12.83% of its
own cell area against the aim of under 10% (baseline 19.38%, release 1.3
19.23%). Two more are missed as the job states them but not judged by the
step:

- The shift mode's insertion delay is 588.2 ps, 6.8 ps inside 595 ps
  against the aim's 10 ps. The step judges insertion in the functional mode
  only (567.1 and 590.5 ps, both met).
- The I/O reference is within 10 ps of the baseline at every corner, but
  +14.8 to +19.9 ps from release 1.3's published figures, because the top's
  registers now wait for the lanes. The integration notes state it as an
  interface change for the release that carries it.

Not done or weak
----------------

- No release: no one-call ``make signoff`` from a clean checkout, no
  ``--record`` and no ``signoff run --release`` of this layout.
- The hold-buffer aim is missed. The tile parameters' set copies take 2,721
  of the 6,175 buffers; gate clones beside their registers, or a balance at
  FF as well as SS, are untried.
- The baseline had no sign-off run; its sign-off, power and cell figures in
  ``runs/aims_baseline.txt`` are run 016's.
- The root pads' rule depends on the register tree's mean before the pads,
  which moved by 10 ps between placements (017i and 017j took three and
  four pads). The aims hold on both, but the rule has no margin of its own.
- No lockup latch is used, and the chain tracer was not changed for one.
- The partitions' sign-off runs were not repeated; their layouts and runs
  are run 016's.

The candidate's routed top is drawn in ``doc/images/fre_top_routed_017l.png``
(``make TOP_PICTURE=doc/images/fre_top_routed_017l.png
doc/images/fre_top_routed_017l.png`` on its build). The README's picture
stays release 1.3's.
