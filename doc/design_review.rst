Antwren-FRE design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it (areas and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans and the
design's own hazards). Cases 1 to 10 come from the first reading and cases 11
to 14 from a second reading of the revised plan. Each case below fails on the
plan as it then stood, and the fix is now part of the specification or of the
floorplan and clocking documents. Later changes to the architecture get the
same review.

The covering tests are runs of the top-level testbench, RTL assertions and
flow runs. Every testbench run passed on commit e353625 (the sign-off
command's design and bench groups on ``fre_top``), with the RTL assertions
live, and the placement runs are runs 003 and 005 in ``runs/``. The flat
timing run of case 13 has not run yet. The model's own check, which
reproduces the worked example of the specification, passes.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - serious
     - A slot ran the column pass of element ``e-1`` and then the row pass of
       ``e``. The transform's pipeline tail, about 40 cycles, was still
       writing element ``e``'s corner-turn bank when the next slot's column
       pass of ``e`` began to read it, which gives 8 word collisions a slot
       on a single-port macro and no idle cycle to absorb them.
     - A slot is now the row pass of ``e`` followed by the column pass of
       ``e-1``, so the tail writes one bank while the other is read (the
       specification, section Schedule).
     - workload run against the model, and an RTL assertion in the lane that no
       corner-turn macro is asked to read and write in one cycle
     - fixed, passes
   * - 2
     - serious
     - A tile set was held until the end of its period, and a period started
       only after its tile was complete. The start latency of at least 8
       cycles was added to each tile, 16,388 cycles a tile at REPEATS 8.
     - The set is freed once element 7's row pass has read it (cycle 1088 of
       slot 7), and the start follows the tile's last beat by 32 cycles or
       more. The next tile then finds a free set in time.
     - workload run (``FIGURE tile_cycles`` against the goal of 16,384, and
       ``s_axis_tready`` high in steady state at REPEATS 8), and the
       backpressure run
     - fixed, passes
   * - 3
     - serious
     - An accumulator word holds two bins and the macro has no write mask. A
       first-element write without a read zeroed the partner bin, so half
       the bins lost one element of each lane.
     - Every element does a read-modify-write, the first one adds to zero and
       keeps the partner half, and a word pairs bins ``b`` and ``b+512``.
     - workload and single runs, with different data in bins ``b`` and
       ``b+512``, against the model
     - fixed, passes
   * - 4
     - serious
     - Element 7's column pass ran only in the next period, which needed a
       new complete tile. The last tile of a scan never came out, a pause
       held back the tile before it, and the first period after reset sent
       an unwritten bank.
     - A drain slot runs when no tile waits, and ``seq_first`` and
       ``seq_drain`` mark the first period and the drain.
     - drain run (input stops after N tiles, N tiles come out), and core_reset
       run (the first tile after each reset)
     - fixed, passes
   * - 5
     - serious
     - The kit's fakeram simulation models OR each write into the old word
       and return unknown data after a cycle with ``ce_in`` low. Repeat sums
       came out wrong and four-state runs went unknown.
     - The project's own behavioural models, with replacing writes, stand in
       for the macros in simulation and sign-off, and read data is held in a
       register across stalls.
     - all testbench runs, and the gate-level runs of sign-off, which name
       these models
     - fixed, passes
   * - 6
     - serious
     - GAIN was applied at the input, but the exponent and the shadows were
       loaded at the next start. A GAIN change during a tile scaled it
       wrongly (by 8 for a change of 3), and backpressure could change
       REPEATS inside a tile.
     - GAIN and REPEATS are captured at the tile's first beat and stay with
       its tile set (shift vectors as in case 12).
     - params run
     - fixed, passes
   * - 7
     - serious
     - The divider stopped during a core reset, so AXI4-Lite valids stayed
       unknown or held at 1. The core-domain gate on the readies had -0.1 ps
       of slack before any cell against the 889 ps output budget on
       ``clk_ctrl``, about -150 ps with cells.
     - The divider runs through both resets and takes phase 0 at the core
       reset's release. The core reset resets the control domain through a
       synchronised, stretched copy, each AXI4-Lite output comes from a
       ``clk_ctrl`` flop, and ``ctrl_phase`` is timed on ``clk_core``.
     - core_reset, ctrl_reset and reset_length runs (each reset alone in
       mid-traffic and at its minimum length, valids and readies low
       throughout), the registers run (an access in the first cycle after each
       reset), and the flat timing run of the AXI4-Lite ports at SS and FF
     - fixed, passes
   * - 8
     - serious
     - A tile one beat short left the beat count off until the next core
       reset, and each later pixel paired beat 1 of one pixel with beat 0 of
       the next.
     - TUSER[0] restarts the count. A tile with a misplaced TLAST or cut
       short by TUSER[0] is dropped and counted in DROPPED.
     - framing run (short tile, early and late TLAST, TUSER[0] inside a tile,
       the next tile against the model, DROPPED counting)
     - fixed, passes
   * - 9
     - minor
     - Four 84 um accumulator banks in one column need 336 um, more than the
       combine's planned 315 um height, and in two columns their pin channels
       did not fit its 60 um width.
     - Two mirrored pairs stacked around one shared pin channel. The combine
       is 80.4 x 235.44 um and the die 420.4 x 560.5 um (the floorplan,
       section Combine).
     - placement run of the combine with legal macros, and the floorplan
       check in CI
     - fixed, passes
   * - 10
     - minor
     - Beat 0 passed through the pixel assembly register and a station and
       reached lanes 0 and 1 five cycles after the port, against a limit of
       four.
     - Only beat 0 is held. Beat 1 goes from the input register straight to
       the stations, which gives 4 cycles for beat 0 and 3 for beat 1.
     - RTL assertion on the latency from the west port to each lane's input
       register, and the single run
     - fixed, passes
   * - 11
     - serious
     - The lanes were not told that a tile restarted. A tile cut short
       after 500 pixels at REPEATS 1 shifted all later tiles by 500 pixels.
     - Each pixel reaches the lane with ``in_first``, ``in_set`` and
       ``in_fresh``, and the lane restarts its pixel count at ``in_first``.
     - framing run
     - fixed, passes
   * - 12
     - serious
     - Shift vectors were shadowed at the tile's first column pass. A control
       reset or a register write while the tile waited gave it reset or newer
       vectors.
     - All 32 vectors are captured at the tile's first beat together with
       GAIN and REPEATS, kept with the tile set, and sent to the lanes with
       the start pulse.
     - params and ctrl_reset runs
     - fixed, passes
   * - 13
     - serious
     - With all top leaves padded to the partitions' latency (about 480 ps at
       SS), an ``m_axis`` output had to be valid 462 ps after the ``clk`` pin
       edge, before its own register was clocked.
     - The I/O budgets count from the mean clock arrival at the port
       registers (``at_mean_arrival`` in the constraints), and the
       integration notes require the neighbours' clocks at that arrival,
       within 100 ps, at each corner.
     - flat timing run, and the integration notes, section Clock and I/O
       timing
     - fixed, notes written, run planned
   * - 14
     - serious
     - The fixed forward scaling of 1/1024 lost sparse tiles. Three photons at
       GAIN 7 (a sum of 384) came out as 0 or 1 LSB.
     - Block scaling: the tile's input shift NORM from the lanes' headroom, a
       column shift R for each element from its row pass's peak, alignment in
       the combine at 32 bits, and the shifts Q and U, all counted in the
       tile exponent.
     - sparse run, and the model's worked example (the specification, section
       Tile exponent)
     - fixed, sparse run and model check pass

Recovery of release 1.4
-----------------------

The recovery job (fewer hold buffers and more margin at the top, on the same
function, ports and outline) was read against the repository in the same
way. Cases 15 to 19 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 15
     - serious
     - Views written at the slew that the routed top measures at each
       partition's clock pin would loop the build: the views come from the
       partitions, the slew from the routed top, and the top's rib pads from
       the views' latency.
     - A design clock-port slew per partition and corner is fixed in the
       build (:doc:`integration`, section Partition clock ports). The views'
       latency is taken at it, and flat timing fails where the top delivers
       a slower edge.
     - flat timing, every corner and mode; seen to fail with the lane's
       design slew at SS set to 95 ps (u_lane2 at 99.9 ps)
     - fixed, passes (run 017)
   * - 16
     - serious
     - The set gates moved among their registers lose their enable's setup:
       the enable from ``s_axis_tuser`` read -24.1 ps at SS (run 014).
     - The eight set gates stay beside the input ports. A gate moves to an
       earlier tree net only as far as its enable's slack allows.
     - the clock stage's log and sign-off slack
     - unchanged, passes
   * - 17
     - serious
     - A lockup latch is no link for the chain tracer of the scan test, so
       the scan shift check would fail every chain that crosses from one
       clock branch to another through one.
     - The chains are stitched again by clock branch without lockup latches,
       so the tracer sees flop-to-flop links only. A tracer that takes a
       latch as a link with no shift cycle is still to be written.
     - scan shift test of every level on the routed netlists
     - open: no latch used, tracer unchanged
   * - 18
     - serious
     - Views with more latency move the top's tree, and with it the I/O
       reference that the parent's clocks must meet.
     - The aims bound the reference's move to 10 ps at each corner. The top's
       root pads stop with its registers about 10 ps ahead of the lanes', and
       the integration notes give the new reference.
     - the aims step (make aims) and flat timing
     - partly: within 10 ps of the baseline at every corner, but 14.8 to
       19.9 ps later than release 1.3's figures, stated as an interface
       change (run 017)
   * - 19
     - minor
     - Aims read from flat and sign-off reports can't be judged before those
       runs have finished.
     - The aims step runs in ``make signoff`` after flat timing and the clock
       reports, and fails on a missing report.
     - make aims, seen to fail with the top's clocks group removed from a copy
       of its report
     - fixed
