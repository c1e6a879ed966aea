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

Signed off. Release 1.5 is the layouts of run 019 (runs/019_clock_ribs.rst),
built at commit 21b2f7a by one `make signoff` in a fresh clone with an empty
`build/`, which exited 0. It mends release 1.4's one miss, the edge at lane
2's clock pin, for every partition copy: a repeater in each lane's channel
drives the lane's clock pin, and each rib driver is chosen only among the
sizes that keep the pin within 80% of the partition's design slew. The route
is a new layout of the top from its synthesis, not an ECO; the lanes and the
combine are untouched, and their layouts came out byte for byte those of
release 1.4. No ECO or metal-change script or patch stands outside the flow;
the ECO stages in `flow/` are part of every layout.

The whole sign-off runs of that call, with `--record`, read `SIGNOFF PASS`
for the lane (28 checks), the combine (28) and the top (29), and `signoff
run --release` of each level on the same build read `SIGNOFF PASS` for the
lane (29 checks), the combine (29) and the top (30). The lock check
ran and passed at every level.

The project's own scripts in the same call pass: flat timing at SS, TT and
FF in both modes (every lane's clock pin at 34.0 to 45.4 ps against its
design slew of 110 / 100 / 100 ps, the combine's at 26.8 / 20.9 / 18.3 ps
against 35 / 25 / 25 ps), the hold-buffer, SLVT and utilization targets of
every level (the top's own hold buffers 4,669, 9.40% of its own cell area;
the whole design 5.27% as a figure), the four-state reset check and the scan
shift of all three levels (10, 10 and 64 chains). `make aims` met 17 of 25
aims; the missed are the I/O reference against the baseline layout of run
017 (against release 1.4 it moved by at most 0.7 ps) and the shift mode's
sign-off hold at the top, 4.975 ps against an aim of at least 5 ps.
Nothing is pending: `signoff/pending` holds no row and was removed.

The top's own hold buffers meet the 10% target because the functional
mode checks the hold of the control registers' loads into the tile
parameters' shadows and the weight commit one `clk` cycle back (those loads
are taken only in the core cycle after a control edge, which an RTL
assertion and the testbench check), and a layout stage repairs the shift
mode's hold on the routed top (clocking document, What limits the top).

Figures: from run 019 at 21b2f7a unless the table says otherwise. Console
outputs are in `runs/signoff/`, recorded figures in `runs/signoff.csv`,
clock excerpts in `runs/clock/`. Releases 1.3 (a714db9) and 1.4 (04a98fd)
are rebuilt from their own commits; see the release notes.

RTL freeze: the RTL was frozen at 65a9d8e. It changed in b2ce3bc (each
lane's quarter of a tile-parameter set copy has a clock gate of its own) and
in run 018 for three faults of the top's own logic (98abf19, aca902b,
1ea3d1d) and an assertion (ce4521a). Run 019 changed no RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 019 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 019 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 20/20 (main bench alone 28/19, 28/18, 27/20) | sign-off mutants group, run 019 |
| Coverage | 90% of lines and branches | top 99.7% / 99.0%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 019 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top +46.2 / +5.0 ps (shift at FF; func at FF +8.9 ps) (sign-off); flat +9.9 / +10.1 ps | sign-off and flat timing, run 019 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top 0.973% on VDD and on VSS | sign-off, run 019 |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top reads 19.9 ps at SS and 19.0 ps at FF, lane 29.0 ps, combine 21.3 ps | sign-off, run 019 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287.9 mW | sign-off, run 019 |
| DRC, LVS, routing | clean | clean at every level (DRC on a sample of windows, LVS traced to the cells' pins, as the command notes) | sign-off, run 019 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,014 synthesized, 21,393 routed with 4,669 hold buffers | run 019 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 9.94% | own script, run 019 |
| Hold buffers | under 10% of each level's own cell area | top 9.40% (4,669 buffers), lane 4.52%, combine 4.13%; whole design 5.27% (a figure) | own script, run 019 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 019 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 019 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 552.5 ps and 574.8 ps; shift mode 588.2 ps | flat timing, run 019 |
| Skew across levels, flat | 100 ps | 77.8 ps (SS), 75.5 ps (FF); shift mode 91.1 / 71.8 ps | flat timing, run 019 |
| Partition clock-port slew, flat | at most the design slew of the partition's views | lanes 34.0 to 45.4 ps against 110 / 100 / 100 ps (SS / TT / FF); combine 26.8 / 20.9 / 18.3 ps against 35 / 25 / 25 ps | flat timing, run 019 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes | flat timing, run 019 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 019 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 019 |
| Reset, four-state | no control output unknown after reset | none in 5,696 cycles | own check (make xprop), run 019 |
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
`make clock-reports`, `make signoff-consoles` (copies the sign-off
consoles into `runs/signoff/`), `make clock-port-slew` (the partitions' register
arrival against the slew at their clock port), `make checks` (the four-state reset check,
scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
