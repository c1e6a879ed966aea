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

The design is **not signed off**. Release 1.0 (doc/release_notes.rst) hands
over the routed levels of run 011 with their views (`make handoff`).

All figures below come from run 011 (runs/011_clean_build_grid_and_port_skew.rst),
at commit b567062 for the layout and 7e44a58 for the sign-off configuration:
one `make signoff` in a clean checkout with an empty build folder built every
level to GDS and ran the partitions' whole sign-off runs at aff3a47, whose
partition inputs are those of b567062; the top was then laid out again in the
same folder at 7e44a58 for its whole run (console output in
`runs/signoff/`, figures in `runs/signoff.csv`). The own scripts ran on the
same layouts in the working build folder of that commit.

The lane and the combine pass their whole sign-off runs from the clean
checkout (`SIGNOFF PASS`, 27 checks each), and both pass the release bars
too (`signoff run --release`, 28 checks each). The top's whole run
had passed 18 groups when this commit landed, slack in both modes at SS and
FF among them, and failed two, both listed in `signoff/pending`: static IR
drop on VDD, 1.508% (10.6 mV) against 1.5% at the west strip's input
registers, where run 010's grid read 1.72% (VSS passes now, from 1.80%), and
electrical, with three pins over the 320 ps slew limit at SS and no port
buffer on `ctrl_rst_n`. Its clocks, routing and DRC groups had not finished;
the flow reads port registers within 29.4 ps of their mean (44.4 ps allowed)
and no router violation. The own scripts pass on the same layouts
except flat timing (below): the hold-buffer, SLVT and utilization targets,
scan shift through all 84 chains of the routed netlists and the four-state
reset check.

Open, each in `signoff/pending` with its figure: flat skew across the
hierarchy at SS (114.7 ps against 100 ps, three attempts in run 011) and the
lane's port budgets in their four positions (outside setup short by up to
53.0 ps, outside hold by 1.2 ps at FF). Every path across the boundaries
meets as a whole.

RTL freeze: the RTL of commit 65a9d8e (the last change under `rtl/`) is
frozen. It is the RTL of every layout and sign-off run since run 010, and
none of the open items has called for an RTL change yet. A later RTL change
needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 011 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 011 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 19/20 (main bench alone 28/19, 28/18, 27/19) | sign-off mutants group, run 011 |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 011 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top: sign-off slack passes in both modes at SS and FF (flow +10.3 / +3.6 ps); flat +9.9 / +13.3 ps | sign-off and flat timing, run 011 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top 1.508% on VDD (fails, listed), VSS passes; the flow's analysis reads 0.97% at the lanes' pins on both nets | sign-off, run 011 |
| Port skew at the port registers | 5% of the period (44.4 ps) | lane 29.0 ps, combine 21.3 ps, top 29.4 ps at SS and 22.6 ps at FF in the flow (sign-off read 44.7 ps at FF on run 010's layout; this run's group had not finished) | sign-off, run 011 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287 mW | sign-off, run 011 |
| DRC, LVS, routing | clean | LVS clean at every level, DRC and routing clean at the partitions; the top's DRC and routing groups had not finished, and the router reports no violation (DRC on a sample of windows at the top, LVS traced to the cells' pins, as the command notes) | sign-off, run 011 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,013 synthesized, 24,664 routed with 8,593 hold buffers | run 011 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 6.8% (routed) | own script, run 011 |
| Hold buffers | under 10% of cell area | whole design 6.74% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 17.9% | own script, run 011 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 011 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 011 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 585.0 ps and 635.0 ps | flat timing, run 011 |
| Skew across levels, flat | 100 ps | 114.7 ps (SS, fails, listed), 87.6 ps (FF) | flat timing, run 011 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | outside setup short by up to 53.0 ps (lane 3's scan_in) and 37.8 ps (lane 0's weight bus); outside hold by 1.2 ps at FF; listed | flat timing, run 011 |
| Die aspect, channels | at most 2:1, at most 12 um | 420.4 x 560.5 um (1.33:1), 11.88 um | run 005 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375; the routed netlists of all three levels shift through every chain | own scan check, run 011 |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 011 |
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
