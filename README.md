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

The design is **not signed off**. The RTL is complete at full size and passes
the testbench; the lane and the combine are placed within the setup target
and the top is placed with them as abstracts. Clock trees, routing, GDS and
the sign-off runs of the layout are the next work. Figures below come from
commit e23bcd9 and the runs named (runs/), the testbench, mutant and coverage
rows from commit c539de7 onwards.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run |
| Testbench | every run passes | 12 of 12 runs pass | `signoff --only lock,design,bench`, fre_top |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 and 18, lane and combine pass | `signoff --only mutants` on each level |
| Coverage | 90% of lines and branches | passes on every level | `signoff --only coverage` on each level |
| Placed setup slack at SS, ideal clocks | no worse than -44 ps | lane +17.5 ps, combine +57.1 ps, top +31.4 ps (functional mode) | runs 002, 003, 005 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 19,840, 16,670, 10,962 synthesized at TW_BITS 14 | runs 001, 005 |
| SLVT share | at most 28% of cells | lane 12.4%, combine 16.1%, top 5.5% (placed) | runs 002, 003, 005 |
| Utilization | lane 52%, combine 54% | 50.7%, 52.6% placed, before the clock tree | runs 002, 003 |
| Die aspect, channels | at most 2:1, at most 12 um | 420.4 x 560.5 um (1.33:1), 11.88 um | run 005 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 | own scan check |
| Fixed latencies | 4 and 5 cycles | 4 (beat 0) and 3 (beat 1) to the lane, 4 lane to adder | RTL assertion, top unit bench |
| Insertion delay | 595 ps, 714 ps control | open: no clock tree yet | |
| Skew | 100 ps across levels, 80 ps in a partition | open | |
| Hold buffers | under 10% of cell area | open | |
| Static IR drop | 0.5% a partition, 1.5% the top | open | |
| Timing with parasitics, both levels | every mode and corner | open | |

Open items are listed in `signoff/pending` once the first whole sign-off run
has named them.

## Building and testing

The project needs the `signoff` command (the sign-off checks), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and may be a link
to a cache folder.

The test command, which CI runs, is

    make ci

It runs the quick sign-off groups of every level (lock, design, testbench,
mutants),
the lane's flow through placement, the equivalence of that netlist with the
RTL, the early sign-off of every level, and the floorplan check, and ends in
a line `ci: N passed, N failed`.

Other targets: `make place` (all levels through placement), `make
lane-place`, `make combine-place`, `make top-place`, `make checks` (the
four-state reset check, scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
