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
checks each in their whole runs of run 012, and 28 each in their
`signoff run --release` runs of run 013, on the same layouts). **The top is
not signed off.** Its last whole run, run 014
(runs/014_set_gates_by_the_ports.rst), on the layout of commit 06c2769
(run at ce8185c), read `SIGNOFF FAIL` with 27 checks passed and one failed: the electrical
check, where one net of the top reads a slew of 346.1 ps against the cell's
320 ps at SS (`load_slew24562/A`). Every other check passes, the die-area
goal among them, so `signoff/pending` is empty. The project's own scripts
pass on that layout: flat timing at SS, TT and FF in both modes (with the
lane's port budgets in all four positions), the hold-buffer, SLVT and
utilization targets, the four-state reset check, and the scan shift of all
three levels.

What changed in run 014: the die is one site narrower (420.336 x 560.52 um,
235,606.7 um2, inside the goal of 235,637 um2); the tile parameters' eight
set gates are fixed beside the input ports that open them, so their enables
keep margin (+72 ps at SS where layout 012c had +1.5 ps); the clock stage
repairs setup before it moves gated branches, and spaces the spine's nets;
and a routed stage repairs broken slew and capacitance limits. Release 1.1
(doc/release_notes.rst) still hands over the layouts of run 012, whose top
failed only the die-area goal; run 014's layouts are not released.

Open: the limits stage aimed at the
constraints' 256 ps and left that net under it in its own extraction, but
the final extraction read 273 ps and sign-off 1.27 times
that. A trial with the stage aiming at 224 ps (707c07f) left that net as it
was (sign-off read the same 346.1 ps), since the stage never saw the net
over 224 ps; it was reverted (d42c1f8), and the committed flow builds the
layout of 06c2769 again. The gap between the stage's extraction and the
final one is the next thing to fix.

Figures: the partitions' come from run 012 (one `make signoff` in a clean
checkout at a1d0845; the partitions have not changed since), the top's from
run 014's whole run at 06c2769 and its own scripts, unless the table says
otherwise. Console outputs are in `runs/signoff/`, recorded figures in
`runs/signoff.csv`.

RTL freeze: the RTL was frozen at 65a9d8e, and it has changed once since, in
b2ce3bc: each lane's quarter of a tile-parameter set copy has a clock gate of
its own. Flat timing of run 012 called for it (clk_core insertion 598.1 ps
against 595 ps at that gate's registers, and setup -6.3 ps at its enable).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, runs 012 and 014 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, runs 012 and 014 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 19/20 (main bench alone 28/19, 28/18, 27/19) | sign-off mutants group, run 012 |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 012 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps (sign-off, run 012); top +26.6 / +2.2 ps (sign-off, run 014); flat +9.9 / +2.8 ps | sign-off and flat timing, runs 012 and 014 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33% (run 012), top 0.972% on VDD and 0.973% on VSS (run 014) | sign-off |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top reads 38.4 ps at SS and 41.2 ps at FF (run 014), lane 29.0 ps, combine 21.3 ps (run 012) | sign-off and `make clock-reports` |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW (run 012), top with its partitions 287.5 mW (run 014) | sign-off |
| DRC, LVS, routing | clean | clean at every level (DRC on a sample of windows at the top, LVS traced to the cells' pins, as the command notes) | sign-off, runs 012 and 014 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed (run 012); top 11,018 synthesized, 26,543 routed with 9,687 hold buffers (run 014) | runs 012 and 014 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0% (run 012), top 8.29% (run 014) | own script |
| Hold buffers | under 10% of cell area | whole design 7.09% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 19.2% | own script, run 014 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 012 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 012 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 561.5 ps and 580.0 ps | flat timing, run 014 |
| Skew across levels, flat | 100 ps | 88.2 ps (SS), 91.1 ps (FF) | flat timing, run 014 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes; worst outside setup +67.6 ps (lane 3's scan_in), worst outside hold +21.8 ps, worst inside +6.9 ps (lane 0's rst_n) | flat timing, run 014 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 014 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 014 |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 014 |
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
