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

![The top placed: four lanes in one column, the combine east of them](doc/images/fre_top_placed.png)

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), floorplan, clocking,
verification, integration notes and the design review.

## Status

The design is **not signed off**. All three levels are routed to GDS and
have had a whole sign-off run (run 010, console output in `runs/signoff/`,
figures in `runs/signoff.csv`). The lane and the combine pass (`SIGNOFF
PASS`, 27 checks each, layout of commit 2203381). The top passes 27 groups,
among them slack in both modes at SS and FF, DRC, LVS, routing, power and
every function group, and fails two (layout of commit 8d3f33a with the feed
points of 3dd724b): static IR drop, 1.72% on VDD and 1.80% on VSS against
1.5%, and port skew at FF, 44.7 ps against 44.4 ps at one of 272 port
registers. Flat timing across the levels (layouts of commit eaaabd1, run
011) meets setup (+9.9 ps) and hold (+13.3 ps at FF), insertion delay and
skew, and misses several lane port budgets on the top's side. Hold buffers
take 6.8% of the cell area of the whole design against 10% (the top's own
share is 18.2%). Every open item is in `signoff/pending` with its figure.
`make signoff` has not been run from a clean checkout end to end; each of its
steps was run on the layouts of run 010.

RTL freeze: the RTL of commit 65a9d8e (the last change under `rtl/`) is
frozen. It is the RTL of every layout and sign-off run of run 010, and none
of the open items calls for an RTL change. A later RTL change needs a reason
from a report, a review or a failing test.

Figures below come from the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run |
| Testbench | every run passes | 12 of 12 runs pass | sign-off bench group, every level, run 010 |
| Mutants | 85% of 30, 70% of 20 in control logic | passes on every level; survivors listed in doc/verification.rst | sign-off mutants group, run 010 |
| Coverage | 90% of lines and branches | passes on every level | sign-off coverage group, run 010 and CI |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top +26.1 / +9.3 ps (sign-off, run 010); flat +9.9 / +13.3 ps (run 011) | run 010, run 011 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.32%, top 1.72% VDD, 1.80% VSS (fails, listed) | run 010 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287.3 mW | run 010 |
| DRC, LVS, routing | clean | clean at every level (sign-off drc on a sample of windows, lvs traced to the cells' pins, as the command notes) | run 010 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,013 synthesized, 24,866 routed with 9,032 hold buffers | run 010 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 5.9% (routed) | own script, run 010 |
| Hold buffers | under 10% of cell area | whole design 6.81% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 18.2% | own script, run 011 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 010 |
| Partition clock | one latency, 80 ps skew | lane 275 ps, skew 33.7 ps (SS) and 38.0 ps (FF); combine 280 ps, 28.7 ps and 33.7 ps (SRAM pins included) | run 010 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 594.1 ps and 606.9 ps | flat timing, run 010 |
| Skew across levels, flat | 100 ps | 74.8 ps (SS), 82.0 ps (FF) | flat timing, run 010 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | outside setup short by up to 59.4 ps (lane 0, 18 ports) and hold by 10.6 ps (lane 1); listed | flat timing, run 011 |
| Die aspect, channels | at most 2:1, at most 12 um | 420.4 x 560.5 um (1.33:1), 11.88 um | run 005 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375; the routed netlists of all three levels shift through every chain | own scan check, run 010 |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 010 |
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
of each and the own scripts), `make checks` (the four-state reset check,
scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
