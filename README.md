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

The design is **not signed off**. The lane and the combine are routed to GDS
and each passes its whole sign-off run (`SIGNOFF PASS`, 27 checks, commit
d709648, console output in `runs/signoff/`, figures in `runs/signoff.csv`,
run 009). The top has its clock spine, routing stages and merged GDS, and
routes with no router violation (commit 0a27640, run 008); a partial sign-off
run of nine timing and layout groups passed on it, but it has had no whole
sign-off run yet, its hold buffers take a quarter of its cell area, and flat timing across the levels still misses
(setup -10.3 ps inside the lanes at SS, hold -7.7 ps at FF). Open items are
in `signoff/pending`. RTL freeze is not declared, since the top's sign-off
may still call for RTL changes. Figures below come from the runs named; the
testbench, mutant and coverage rows from the partitions' whole runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run |
| Testbench | every run passes | 12 of 12 runs pass | sign-off bench group, every level |
| Mutants | 85% of 30, 70% of 20 in control logic | passes on every level; survivors listed in doc/verification.rst | sign-off mutants group |
| Coverage | 90% of lines and branches | passes on every level | sign-off coverage group |
| Routed setup and hold, every mode and corner | not negative | lane +7.7 / +12.9 ps, combine +23.1 / +14.2 ps (sign-off); flat -10.3 / -7.7 ps (listed) | runs 009, 008 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.31%, combine 0.32% (fed where the top's M7 crosses their M6); top open | run 009 |
| Power on the workload | | lane 63.0 mW, combine 29.5 mW | run 009 |
| DRC, LVS, routing | clean | lane and combine clean; top routes with no router violation, sign-off not run | runs 009, 008 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,980 and 19,534 routed; top 10,962 synthesized | runs 001, 009 |
| SLVT share | at most 28% of cells | lane 14.4%, combine 11.9% (routed) | own script, run 009 |
| Hold buffers | under 10% of cell area | lane 4.6%, combine 4.1% | own script, run 009 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 009 |
| Partition clock | one latency, 80 ps skew | lane 277 ps, 40.5 ps; combine 282 ps, 26.5 ps (SS, SRAM pins included) | run 009 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 585.5 ps and 589.8 ps | flat timing, run 008 |
| Skew across levels, flat | 100 ps | 74.5 ps (SS), 86.7 ps (FF) | flat timing, run 008 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | on the first routed top, lane 0 and lane 1 short by up to 15.3 ps outside (listed) | flat timing, run 008 |
| Die aspect, channels | at most 2:1, at most 12 um | 420.4 x 560.5 um (1.33:1), 11.88 um | run 005 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375; routed lane and combine shift through | own scan check |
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
