Release notes
=============

Release 1.6
-----------

Release 1.6 hands over the layouts of run 021 (runs/021_pad_spacing.rst),
built from an empty ``build/`` in a fresh clone: the partitions at def491c
and the top at 09e3c0a (the partitions' databases are byte for byte the
same at both commits).

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``--record``)
     - Release run
   * - fre_lane
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_combine
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.5's top broke the kit's M3.S.1 (18 nm) at (300.356, 543.264)
  um, where a top wire's line end stood 14 nm from an M3 pad of lane 3's
  power grid past the lane's outline. The partitions' routed abstracts and
  the top's hand-off abstract now block every piece of metal or cut that
  the level's GDS draws past its outline, and the top's overhang stage adds
  those pieces to the partitions' blockages and reroutes the 217 top nets
  near them.
- The power grid's M3 via pads, 90 x 34 nm, stood 21 nm beside wires on the
  next track, under the 25 nm that the kit's M3.S.2 asks from a side of
  36 nm or less: 2,856 places in a lane, 784 in the combine, 14,835 at the
  top. A stage after routing draws them 38 nm tall and reroutes the nets
  near them (lane 418 nets, combine 171, top 380), and repairs the slew and
  capacitance limits after its reroute. The top is laid out against the
  partitions' views at timing closure, before that stage; sign-off, flat
  timing, the clock reports and the hand-off read the final views
  (``views/final``).
- rules/metal_spacing.drc measures each metal layer's least spacing and the
  rules at short edges that the flow's deck passes over (M1 to M3 S.2 to
  S.6, line ends on M4 to M7, M8 and M9 S.2 and S.3) over the whole die.
  Sign-off's drc runs it on every level as the project's own deck; ``make
  gaps`` runs it alone. It finds no fault at any level.
- Figures that moved, in sign-off: lane setup +14.2 ps and hold +11.2 ps
  (+14.6 and +12.8), combine +16.8 and +12.8 ps (+16.8 and +13.0);
  top setup +43.7 ps (+45.8), hold at FF in the shift mode +2.2 ps (+4.7),
  static drop 0.973% (0.973%), port skew 20.8 / 19.4 ps at SS / FF (20.4 /
  18.8). The top has 21,395 cells (21,393), its own hold buffers are
  4,669 (9.40%).
- No RTL changed.

Open items
~~~~~~~~~~

- The metal spacing deck does not measure line ends on adjacent tracks and
  parallel run length on M4 to M7, the width-dependent rules of M8 and M9,
  or any cut layer; no check measures those over the whole die.
- A lane port's outside hold budget at FF has 0.7 ps to spare in flat
  timing; the shift mode's sign-off hold at the top, the lanes' loose design
  slew and the partitions' mutant survivors stand as in release 1.5; the
  shift-mode hold at the top reads +2.2 ps at FF.

Release 1.5 is rebuilt from its own commit: check out 21b2f7a and run
``make signoff`` with an empty ``build/``. Its top breaks M3.S.1 at the
place above, and every level breaks M3.S.2 at the grid's via pads.

Release 1.5
-----------

Release 1.5 hands over the layouts of run 019 (runs/019_clock_ribs.rst),
built at commit 21b2f7a by one ``make signoff`` in a fresh clone with an
empty ``build/``, which exited 0. The commits after it add console outputs,
run records, documents and pictures; they change no layout. The sign-off
command passes at every level and the project's own scripts of that time
pass, flat timing included, but its top's GDS breaks the kit's M3.S.1 at
(300.356, 543.264) um, which neither showed (release 1.6 mends it).

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``--record``)
     - Release run
   * - fre_lane
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_combine
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's clock ribs: a repeater in each lane's channel drives the lane's
  clock pin, and each rib driver's size is chosen among those that keep its
  partition's clock pin within 80% of the design slew at SS and FF on the
  trial global route; the layout stage stops if none does. The lanes' pins
  read 34.0 to 45.4 ps in flat timing, against 83.2 to 108.2 ps before; flat
  timing passes at every corner and mode (it failed at TT and FF on lane 2's
  pin in release 1.4).
- The spine's buffers are ``BUFx12f_SL``; the top's register tree is padded
  to 23 ps ahead of the partitions' latency at their design slew, with a
  last pad sized to land nearest that aim; hold repair before routing keeps
  12 ps of margin at the top.
- Figures that moved: the top's routed setup +46.2 ps at SS (+25.5 ps), its
  own hold buffers 4,669, 9.40% (9.60%), sign-off hold at FF +8.9 ps func
  (+10.2) and +5.0 ps shift (+5.3), flat insertion in the shift mode
  588.2 ps (593.4), flat skew across the hierarchy 77.8 / 75.5 ps at SS /
  FF (81.4 / 84.8) and 91.1 ps in the shift mode at SS (95.0).
- The I/O reference moved by at most 0.7 ps from release 1.4's at every
  corner and clock; the interface's timing is unchanged. The partitions'
  layouts, views and design clock-port slews are release 1.4's.
- No RTL changed.

Open items
~~~~~~~~~~

- The shift mode's sign-off hold at the top is +5.0 ps at FF (4.975 ps), on
  the control loads that the shift-mode stage repairs with a 10 ps margin;
  ``make aims`` lists it as missed against its aim of 5 ps.
- The lanes' design slew (110 / 100 / 100 ps) now lies well above the edge
  that their pins see, so their views' clock-port latency is 7 to 9 ps later
  at SS than the registers' real arrival; the top's balance allows for it.
  Design slews at the real edge were tried and moved the top's hold buffers
  over their target (integration notes, Partition clock ports).
- Mutant survivors in the partitions by their own bench (lane 2, combine 1)
  are as in release 1.3; the partitions' RTL did not change.

Release 1.4 is rebuilt from its own commit: check out 04a98fd and run
``make signoff`` with an empty ``build/``.

Release 1.4
-----------

Release 1.4 hands over the layouts of run 018
(runs/018_top_faults_and_control_loads.rst), built at commit 04a98fd by one
``make signoff`` in a fresh clone with an empty ``build/``. The commits
after it add console outputs, run records, documents and the listing of an
open item; they change no layout. Release 1.4 is not signed off: the
project's flat timing fails at TT and FF (open items below), though the
sign-off command passes at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``--record``)
     - Release run
   * - fre_lane
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_combine
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - fre_top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Receiver: ``s_axis_tready`` is formed from ENABLE as it will stand in the
  cycle it admits, so a first beat that meets ENABLE falling (a CTRL write
  of 0 or a control reset) is held or starts a tile that is sent; before, it
  could be taken and thrown away with its tile lost.
- Clock and reset: ``ctrl_phase`` is high exactly in the cycles that end
  with a rising ``clk_ctrl`` edge, at a core reset release too; before, it
  was high in two cycles running in about half of all releases. A release
  now reaches the reset registers one cycle later (two after the
  synchroniser's output); an assertion is as fast as before.
- Output formatting: OUTPUT_ACTIVE counts the tiles in the output path, so
  it stays set while a tile leaves after a stall on the previous one's last
  beat.
- The specification, interface and verification documents state TW_BITS 14,
  ``s_axis_tready`` after a core reset, the counting of reset cycles, writes
  to read-only registers and reserved bits, the STATUS bits, the age of a
  register read, the core shadows on ``ctrl_rst_n``, first beats during a
  control reset and the accuracy of the reconstruction.
- The hold-buffer target is judged on each level's own cells, the top's
  included (9.60%, met). The functional mode checks the hold of the control
  loads into the tile parameters' shadows and the weight commit one cycle
  back, and a layout stage repairs the shift mode's hold on the routed top.
- From the recovery work of run 017: the partitions' clock-port latency at a
  design slew, the shift mode's insertion and skew judged in flat timing,
  the divider off the scan chains, the top's chains stitched again by clock
  branch. Sign-off hold at the top is +5.3 ps (shift) and +10.2 ps (func) at
  FF, port skew 20.4 / 18.3 ps at SS / FF.
- The top's layout stages depend on its constraint files again (a build
  fault: a constraints change did not re-run the top's clock tree and
  routes).
- The I/O reference moved by at most 2.5 ps from release 1.3's at every
  corner and clock; the interface's timing is unchanged.

Open items
~~~~~~~~~~

- Flat timing fails at TT and FF on one check: lane 2's clock pin sees
  104.8 ps and 104.2 ps against the lane's design slew of 100 ps
  (``signoff/pending``, ``flat_clock_port_slew``). Every slack, insertion,
  skew and port budget of flat timing passes.
- The shift mode's insertion is 593.4 ps against 595 ps, and its sign-off
  hold at FF +5.3 ps.

Release 1.3 is rebuilt from its own commit: check out a714db9 and run
``make signoff`` with an empty ``build/``.

Release 1.3
-----------

Release 1.3 hands over the layouts of run 016
(runs/016_one_make_signoff.rst), built at commit a714db9 by one ``make
signoff`` in a fresh clone with an empty ``build/``. Its commit is a714db9;
the commits after it add console outputs, run records and documents, and
one target that copies consoles (``make signoff-consoles``). They change no
layout. All three levels are signed off from that one call:

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``--record``)
     - Release run
   * - fre_lane
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - fre_combine
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - fre_top
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

The own scripts passed in the same call (flat timing at SS, TT and FF in
both modes with every lane copy's port budgets, the targets of every level,
the four-state reset check and scan shift). ``make handoff`` built all 47
views from the same build. ``signoff/pending`` is empty.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The GDS merge writes no time stamps, so the same DEF now gives the same
  GDS. The GDS files of release 1.2 differ from these only in the library
  and structure headers' write times (203 records of the combine's GDS,
  compared record by record for the combine only). Every DEF, SPEF and
  database is the same as in release 1.2, byte for byte.
- The figures are those of release 1.2.

Open items
~~~~~~~~~~

- Thin margins: sign-off hold +2.2 ps at the top, port skew at FF 41.2 of
  44.4 ps, skew across the hierarchy at FF 91.1 of 100 ps in flat timing.
- The clock reports put the lanes' registers 16 to 17 ps earlier than flat
  timing at SS (:doc:`clocking`); flat timing counts the clock-port slew
  and passes.
- The lock check was not applicable in run 016's runs, since no lock stood
  beside the clone.

Release 1.2
-----------

Release 1.2 hands over the top's layout of run 015
(runs/015_case_held_nets.rst), built at commit 979cd63, with the lane and
the combine partition of run 012, which have not changed since. Its commit
is 979cd63; the commits after it add run records, documents and one report
target (``make clock-port-slew``), and change no layout. All three levels
are signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Release run
   * - fre_lane
     - SIGNOFF PASS, 27 checks (run 012, a1d0845)
     - SIGNOFF PASS, 28 checks (979cd63)
   * - fre_combine
     - SIGNOFF PASS, 27 checks (run 012, a1d0845)
     - SIGNOFF PASS, 28 checks (979cd63)
   * - fre_top
     - SIGNOFF PASS, 28 checks (run 015, 979cd63)
     - SIGNOFF PASS, 29 checks (979cd63)

The console outputs were in runs/signoff/ at 91d26ba; run 016's replace
them since. The own scripts pass on these
layouts (flat timing at SS, TT and FF in both modes, the targets of every
level, the four-state reset check and scan shift), and ``make handoff``
built all 47 views from them. ``signoff/pending`` is empty. The figures come
from these runs, not from one ``make signoff`` call: the partitions' whole
runs are those of run 012, on layouts that the committed flow rebuilds
unchanged.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 014 (runs/014_set_gates_by_the_ports.rst): the top's die is one site
  narrower (420.336 x 560.52 um, 235,606.7 um2), which meets the die-area
  goal; the tile parameters' eight set gates stand beside the input ports
  that open them; the clock stage repairs setup before it moves gated
  branches, and spaces the spine's nets; a routed stage repairs broken
  slew and capacitance limits.
- Run 015: that routed stage also measures the nets that case analysis
  holds (the ``test_mode`` tree), which the layout's timing gave no slew.
  One driver there, an ``HB1xp67`` on 67 um of M5, became a ``BUFx2``; its
  net had read 346.1 ps against 320 ps at SS in run 014's sign-off, and the
  worst slew now reads 280.9 ps.
- The port budgets, the I/O reference per corner (481.5 ps at SS, 381.0 ps
  at TT and 328.3 ps at FF on ``clk_core``) and the clock figures are in
  :doc:`integration` and :doc:`clocking`.

The contents of the hand-off and the known limits are those of release 1.0
below.

Open items
~~~~~~~~~~

- Thin margins: sign-off hold +2.2 ps at the top, port skew at FF 41.2 of
  44.4 ps, skew across the hierarchy at FF 91.1 of 100 ps in flat timing.
- The clock reports put the lanes' registers 16 to 17 ps earlier than flat
  timing at SS: the views' clock-port latency assumes an ideal edge, and the
  ribs bring the lanes' clock pins 87 to 98 ps of slew (:doc:`clocking`).
  Flat timing counts it and passes; the reports were not changed.
- The top's GDS is not reproduced byte for byte: two builds of the same
  commit gave the same DEF and GDS files with different checksums. The
  GDS merge likely writes the time of writing into the library header;
  this was not verified here. Release 1.3 verified it and removed it.

Release 1.1
-----------

Release 1.1 hands over the layouts of run 012
(runs/012_budget_views_and_set_gates.rst), built and signed off by one
``make signoff`` in a clean checkout at commit a1d0845. The lane and the
combine partition pass their whole sign-off runs. The top passes every check
of its whole run except one goal, which stands in signoff/pending because
the locked limit misstates the outline that it names (below), but its whole run
read SIGNOFF FAIL on that goal alone, since the row came after the run had
started. The design is not signed off. The own scripts pass. The top's
scan-shift check passes since run 013 (runs/013_die_area_trial_and_scan_trace.rst),
whose chain tracer now follows the clock inverters that repair puts on scan
wires; the layouts are unchanged (the top's DEF is the same, byte for byte).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top is laid out against the partitions' port budgets: its layout
  stages time each partition by a budget view, whose data-port arcs sit at
  the edge of the budgets (:doc:`clocking`, section I/O timing reference).
  Every port of every lane copy now meets its budget in flat timing.
- RTL: each lane's quarter of a tile-parameter set copy has a clock gate of
  its own (``fre_tile_params``). Function and ports are unchanged.
- The top's power grid has an M7 pair in the west strip, which the input
  stage's registers had lacked (VDD drop 1.51% in run 011).
- The top's layout keeps a fifth of the kit's slew limit in hand, repairs
  the ``test_mode`` distribution with the port live, keeps a lone buffer
  behind an input as its port buffer, and bounds ``scan_en`` by the shift
  mode's budgets.
- The I/O reference per corner in :doc:`integration` is that of the new
  layout (507.5 ps at SS, 400.7 ps at TT and 344.6 ps at FF on
  ``clk_core``).

``signoff run --release`` of the lane and of the combine at 1b018d4 (run
013, same layouts) read SIGNOFF PASS, 28 checks each (runs/signoff/). The
top's was not run, since its die-area row is open and a release run allows
none; a run of its size, bench and goals groups reads goals OPEN with that
row matched.

The contents of the hand-off and the known limits are those of release 1.0
below; ``make handoff`` built all 47 views from these layouts.

The top's GDS is not reproduced byte for byte. Run 013 rebuilt the top from
the same sources and got the same DEF as run 012, but a GDS with another
checksum. The GDS merge writes the time of writing into the library header,
which is the likely cause; the two files were not compared, since run 012's
GDS had been overwritten.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - the top's die area, sign-off goal
     - 235,637.0028 um2, the outline of 420.39 x 560.52 um that the goal's
       own comment names
     - 235,637 um2, that outline cut to a whole um2
   * - the top's sign-off setup margin
     - +1.5 ps at SS, at a set gate's enable from ``s_axis_tuser[0]``; a die
       one site narrower read -24.1 ps on the same kind of path (run 013)
     - at least 0

Release 1.0
-----------

Release 1.0 is the first hand-off of the Antwren-FRE to chip integration:
the routed lane, combine partition and top in ASAP7, with the views that
``make handoff`` builds from them. Its layouts and figures are those of run
011 (runs/011_clean_build_grid_and_port_skew.rst). The design is **not
signed off**: the open items below stand in signoff/pending with their
figures.

Contents of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes these views into ``build/handoff/`` with a manifest
(file, level, corner or mode, commit, SHA-256). None of them is committed;
:doc:`integration`, section Building the hand-off, lists them in full.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS, the top's with both partitions merged in
     - fre_lane, fre_combine, fre_top
     -
   * - LEF abstract
     - all three
     -
   * - Liberty, one session a corner, without driving cells
     - all three
     - SS, TT, FF
   * - routed netlist without fill cells
     - all three
     -
   * - SPEF
     - all three
     - SS, TT, FF (one set of extraction rules, so the three are equal)
   * - constraints as the sign-off runs read them
     - all three
     - func, shift
   * - flat timing and clock-tree reports of the top
     - fre_top with its partitions
     - SS and FF, func and shift

Known limits
~~~~~~~~~~~~

- The SRAMs have only a typical timing view, derated by 10% at SS and FF,
  and no layout: they are black boxes in the GDS, and integration supplies
  them. Figures that rest on them are estimates.
- DRC runs on a sample of windows at the top, as the sign-off command does
  at that size, and ASAP7 has no LVS deck: LVS traces the GDS's metal and
  vias to the cells' pins without extracting devices.
- Power and static drop take the workload's activity without glitches.
- The feed points of the top's supply stand for the parent's bumps, on a
  fixed lattice (:doc:`floorplan`, section Power grid and IR drop).
- The three SPEF files of a level are one extraction.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - skew across the hierarchy, flat timing at SS
     - 114.7 ps (87.6 ps at FF)
     - 100 ps
   * - lane port budgets in their four positions, flat timing
     - outside setup short by up to 53.0 ps (lane 3's scan_in) and 37.8 ps
       (lane 0's weight bus, 19 ports); outside hold short by 1.2 ps at FF
       (lane 0's scan_in[0])
     - 533 ps outside, 356 ps inside
   * - the top's static IR drop on VDD, sign-off
     - 1.508% (10.6 mV) at the west strip's input registers
     - 1.5%

   * - the top's slew at SS and the port buffer of ``ctrl_rst_n``, sign-off
     - 3 pins at up to 367.5 ps; no buffer
     - 320 ps; a buffer at every switching port

The top's whole sign-off run of run 011 had not finished its clocks,
routing and DRC groups when this release was written;
runs/signoff/fre_top.txt holds its output as far as it went. The lane and
the combine pass the release bars; the top's release run was not made.
