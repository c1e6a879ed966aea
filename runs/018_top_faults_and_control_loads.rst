Run 018: three faults of the top's own logic mended, the hold target judged on the top's cells, one new layout
==============================================================================================================

Three faults in the top's own modules (receiver, clock and reset, output
formatting) were reported with their inputs, and the hold-buffer target had
been judged over the whole design at the top. This run mends the faults in
the RTL, judges the target on the top's own cells, and lays the top out once
more, with every change in one layout run. The route is a new layout of the
top from its synthesis, not an ECO: the lanes and the combine are untouched,
and their layouts came out byte for byte those of release 1.3. No script or
patch of an earlier ECO or metal change stands outside the flow; the ECO
stages in ``flow/`` are part of every layout.

Faults and tests
----------------

Each test was run on the design before the mends (d0b8d98's RTL with the new
bench) and fails there, and passes after them (sign-off bench group, all 15
items).

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its result before the mend
   * - a first beat taken and thrown away as ENABLE falls (CTRL write of 0,
       or a control reset reaching the core)
     - ``s_axis_tready`` formed from ENABLE as it will stand in the cycle it
       admits (``enable_next`` of the tile parameters)
     - ``ctrl_reset`` run, 24 first beats around the write and the reset at
       both control phases: 3 tiles missing on m_axis
   * - ``ctrl_phase`` high in two cycles running at a core reset release
     - a release waits one cycle after the synchroniser; the phase load is
       registered from that cycle and ``ctrl_phase`` takes it into account
     - ports watched in every run; ``core_reset`` and ``reset_length``:
       high in two cycles running, 4 cycles after a release; RTL assertion in
       ``fre_clock_reset`` fails as well
   * - OUTPUT_ACTIVE lost while a tile is sent after a stall on the previous
       tile's last beat
     - a count of tiles in the output path
     - ``backpressure`` run, stall of 40,000 cycles: STATUS 0x5 while the
       second tile leaves

The three tests were first written as runs of their own; sign-off's design
group allows at most 12 runs, so they moved into the runs of their subject,
unchanged. The top's unit bench (``tb/unit/top``) passes as before; its
figures move by one cycle at the core reset release (stream may start 12 and
AXI4-Lite readies 12 cycles after the port release).

Hold buffers
------------

``make targets-top`` now judges the top's own share against 10%, as for the
lane and the combine, and prints the whole-design share as a figure. On the
top laid out with the mends alone it failed: 6,913 buffers, 13.66%. The
buffers were followed to their ends (a script outside the repository, run on
that DEF): 1,797 ended on the tile parameters' shadows and 538 on the weight
commit's data and address, all on paths from control registers that load
only through gates enabled with ``~ctrl_phase``. The functional mode now
checks the hold of those loads one ``clk`` cycle back (the top's control-load
constraints), on the ground that ``fre_clock_reset`` asserts and the bench
watches. The trial gave 4,678 buffers, 9.30%, and read -17.3 ps at FF in the
shift mode (TNS -265.3 ps) on the same loads, where a capture cycle can clock
them at the launch edge. A stage that repairs the shift mode's hold on the
routed top (``flow/shift_eco.tcl``) mended it: with a margin of 5 ps, shift
hold +5.1 ps and 4,787 buffers; with 10 ps, kept, +10.1 ps and 4,857 buffers,
9.60%.

The same work found a fault in the build: the top's back-end stages did not
list its constraints among their inputs, so a constraints change re-ran the
top's synthesis and floorplan but not its clock tree and routes. It is mended
(120cf2b); any build from an empty folder was not affected.

A further trial, not kept: the lane's design clock-port slew at 110 ps at
every corner (see Open below) gave lane 2 111.1 ps at SS and the top's own
hold buffers 5,343, 10.33%.

The call
--------

``git clone``, an empty build folder linked as ``build/``, and ``make
signoff`` at 04a98fd with ``THREADS=4`` and ``SIGNOFF_JOBS=6`` (the
defaults), started at 21:05 UTC; its last step ended at 23:03 UTC. The
layouts of all three levels took 12 minutes. The lane's and the combine's
``6_final.def`` are those of release 1.3 byte for byte, and the top's
``1_synth.v``, ``6_final.def``, ``.spef`` and ``.odb`` equal those of the
trial build of the same commit (compared by SHA-256).

.. code-block:: text

   SIGNOFF PASS fre_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check ran at every level (the clone stood beside the lock) and
passed. At the top: setup +25.5 ps (func, SS), hold +10.2 ps (func, FF) and
+5.3 ps (shift, FF, a control load into a tile-parameter shadow), port skew
20.4 ps at SS and 18.3 ps at FF, static drop 0.973% on VDD and VSS, power
287.86 mW on the workload, 21,592 cells of 3,362.8 um2. Mutants: 30 of 30
and 20 of 20 in control logic; by the design's own bench alone 27 of 30 and
20 of 20. The partitions' figures equal release 1.3's.

The own scripts in the same call:

- Targets: all met at every level. The top's own hold buffers 4,857 of
  322.9 um2, 9.60%; lane 4.52%, combine 4.13%; whole design 5.31% (figure).
  SLVT 10.76% at the top.
- Four-state reset (``make xprop``): no control output unknown in 5,696
  cycles.
- Scan shift (``make scan-sim``): 10 of 10, 10 of 10 and 64 of 64 chains.
- Flat timing: PASS at SS in both modes, FAIL at TT and FF in both modes on
  lane 2's clock-port slew alone (104.8 ps at TT, 104.2 ps at FF, against
  the design slew of 100 ps; 108.2 ps at SS against 110 ps). Every slack
  passes (SS func setup +9.9 ps, FF shift hold +10.1 ps), skew across the
  hierarchy 81.4 ps at SS and 84.8 ps at FF (shift 95.0 and 72.1 ps),
  insertion 558.2 ps (clk_core) and 579.7 ps (clk_ctrl) at SS, 593.4 ps in
  the shift mode, and every lane copy's port budgets hold.
- ``make top-clock`` and ``make clock-reports`` ran; the excerpts in
  runs/clock/ are from this build.
- ``make aims``: 18 of 25 met. The seven missed are the I/O reference
  against the baseline layout of run 017 (by up to 25.4 ps); against release
  1.3 it moved by +0.7 to +2.4 ps on clk_core, -1.2 to +1.2 ps on clk_ctrl
  and +0.5 to +2.5 ps on clk_shift.

``make signoff`` exited non-zero, since flat timing failed.

Release runs
------------

``signoff run --release`` of each level on the same build, with their own
``--out`` folders under ``build/release`` and run beside the whole runs:
SIGNOFF PASS for the lane (29 checks, ``-j 3``), the combine (29, ``-j 3``)
and the top (30, ``-j 4``, its ``record`` check passing against the figures
that the whole run recorded). ``make handoff`` built all 47 views from the
same build; its manifest lists the flat-timing reports at FF (both modes) as
FAIL. ``make signoff-consoles`` with ``RELEASE_DIR=build/release`` copied the
consoles into runs/signoff/.

Open
----

- Flat timing's clock-port slew check at TT and FF (above), listed in
  ``signoff/pending``. The rib driver of each lane is chosen for latency
  alone; a choice that also bounds the slew at the pin is the next step.
- The shift mode's hold at the top is +5.3 ps at FF in sign-off, on the
  control loads that the shift-mode stage repairs with a 10 ps margin on the
  flow's own extraction.
- The shift mode's insertion, 593.4 ps, is 1.6 ps inside 595 ps.

CI
--

``make ci`` in a fresh clone at 6fb64e8 with an empty HOME and an empty
build folder: 11 passed, 0 failed.
