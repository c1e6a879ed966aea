# Antwren-FRE

The Antwren-FRE is the Fourier-reweighting reconstruction engine of a
32-element image-scanning confocal head. It takes each scan pixel's 32 photon
counts from a 128-bit AXI4-Stream, transforms every element's 32x32 tile to
the frequency domain, rotates each bin by the element's sub-pixel shift,
weights it by a radial Wiener weight, sums the 32 spectra and sends the
inverse-transformed real tile on a 64-bit AXI4-Stream, one tile per 16,384
cycles. It is built in ASAP7 at 1.125 GHz as four hardened lanes
(`fre_lane`), one hardened combine partition (`fre_combine`) and the top
(`fre_top`), with 50 SRAM macros.

![The routed top: four lanes in one column, the combine east of them, the clock spine in the channel between](doc/images/fre_top_routed.png)

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), floorplan, clocking,
flat timing, verification, integration notes, release notes and the design
review.

## Status

The lane and the combine partition are signed off (`SIGNOFF PASS`, 27
checks each). The top passes every check of its whole run but one goal,
which is listed in `signoff/pending` because the locked limit misstates the
outline that it stands for, but its whole run read `SIGNOFF FAIL` with goals as its only failed
check (27 passed): the row was committed (a1f14e0) after that run had read
its configuration, and a `--only goals` run at a1f14e0 shows the row matches
the item. The design is therefore **not signed off** at the top. The
project's own scripts pass on the same layouts: flat timing at SS, TT and FF
in both modes (with the lane's port budgets in all four positions), the
hold-buffer, SLVT and utilization targets, the four-state reset check, and
the scan-shift check of all three levels. The top's scan shift passed in
run 013 (runs/013_die_area_trial_and_scan_trace.rst), once the chain tracer
followed the clock inverters (`CKINVDC*`) that repair had put on the top's
scan wires; it had stopped at chain 24 in run 012. Run 013 rebuilt layout
012c from commit 1b018d4 with the same DEF, byte for byte.

All figures below come from run 012 (runs/012_budget_views_and_set_gates.rst):
one `make signoff` in a clean checkout with an empty build folder at commit
a1d0845 built every level to GDS, ran each level's whole sign-off run with
`--record` and then the own scripts (console output in `runs/signoff/`,
figures in `runs/signoff.csv`). The partitions' runs read the configuration
of a1d0845 and 4452f4f, the top's that of a1f14e0; these commits change only
`signoff/pending`. A build of the same commit in another folder gave the
same DEF, byte for byte, at all three levels.

The open item is the top's die-area goal. Its locked bound, 235,637 um2, is
the RTL-freeze outline of 420.39 x 560.52 um, which its own comment names,
cut to a whole um2; that outline is 235,637.0028 um2, and the die is exactly
that outline. Run 013 laid the top out on a die one site narrower
(235,606.7 um2): sign-off then read setup -24.1 ps at SS at a set gate's
enable, so that layout was dropped. Release 1.1 (doc/release_notes.rst)
hands over the layouts of run 012. In run 013, `signoff run --release` of the
lane and of the combine read SIGNOFF PASS (28 checks each,
`runs/signoff/*_release.txt`); the top's release run was not made, since its
die-area row is open.

RTL freeze: the RTL was frozen at 65a9d8e, and it has changed once since, in
b2ce3bc: each lane's quarter of a tile-parameter set copy has a clock gate of
its own. Flat timing of run 012 called for it (clk_core insertion 598.1 ps
against 595 ps at that gate's registers, and setup -6.3 ps at its enable).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 012 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 012 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 19/20 (main bench alone 28/19, 28/18, 27/19) | sign-off mutants group, run 012 |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 012 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top +1.5 / +10.0 ps (sign-off; its worst setup end is a set gate's enable from `s_axis_tuser[0]`); flat +9.9 / +12.7 ps | sign-off and flat timing, run 012 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top 0.97% on VDD and on VSS (was 1.508% on VDD in run 011) | sign-off, run 012 |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the flow reads lane 29.0 ps, combine 21.3 ps, top 33.5 ps at SS and 28.9 ps at FF | sign-off and `make clock-reports`, run 012 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 288 mW | sign-off, run 012 |
| DRC, LVS, routing | clean | clean at every level (DRC on a sample of windows at the top, LVS traced to the cells' pins, as the command notes) | sign-off, run 012 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,018 synthesized, 25,204 routed with 8,471 hold buffers | run 012 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 8.9% (routed) | own script, run 012 |
| Hold buffers | under 10% of cell area | whole design 6.64% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 16.9% | own script, run 012 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 012 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 012 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 577.0 ps and 584.6 ps | flat timing, run 012 |
| Skew across levels, flat | 100 ps | 69.5 ps (SS), 90.3 ps (FF) | flat timing, run 012 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes; worst outside setup +60.8 ps (lane 3's scan_in), worst outside hold +7.0 ps | flat timing, run 012 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.39 x 560.52 um = 235,637.0028 um2 (listed: the goal cuts that outline to a whole um2), 1.33:1, 11.88 um | sign-off goals, run 012 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; all 64 of the top's chains shift | own scan check, run 013 (layout of run 012) |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 012 |
| Fixed latencies | 4 and 5 cycles | 4 (beat 0) and 3 (beat 1) to the lane, 4 lane to adder | RTL assertion, top unit bench |

## Building and testing

The project needs the `signoff` command (the sign-off checks), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and may be a link
to a cache folder.

The test command, which CI runs, is

    make ci

It runs the quick sign-off groups of every level (lock, design, testbench,
mutants, coverage),
the lane's flow through placement, the equivalence of that netlist with the
RTL, the early sign-off of every level, and the floorplan check, and ends in
a line `ci: N passed, N failed`.

Other targets: `make place` (all levels through placement), `make
lane-gds`, `make combine-gds`, `make top-gds` (each level to GDS), `make
flat-timing` (the top with its partitions in place, every corner and mode),
`make signoff` (every level from its sources to GDS, the whole sign-off run
of each, recorded, and the own scripts), `make top-ir` (the top's static
drop as sign-off reads it, on the routed or, with `IR_STAGE=3_place`, the
placed top), `make handoff` (every hand-off view into `build/handoff/`),
`make clock-reports`, `make checks` (the four-state reset check,
scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
