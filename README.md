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

Release 1.3 (commit a714db9) is the signed-off release, described below.
The head of the repository carries the first part of the recovery work for
release 1.4 (run 017, runs/017_recovery_trials.rst), and its top layout is
not signed off. The partitions' views take their clock-port latency at a
design slew, flat timing judges insertion and skew in the shift mode too,
the control clock's divider stays off the scan chains, and the clock stage
stitches the top's own chains again by clock branch. `make aims` reports
the recovery's aims.

The candidate layout 017l (commit 7456b14, built in a working folder from
run 016's partitions) gives these figures. The top's own hold buffers fell
from 9,687 to 6,175, 19.23% to 12.83% of its own cell area (aim under 10%,
missed). Flat timing passes at SS, TT and FF in both modes, with skew across
the hierarchy 74.8 ps at SS and 73.4 ps at FF and shift-mode insertion
588.2 ps. The top's whole sign-off run, without `--record`, passed 29 of 30
checks: hold at FF +11.0 ps in both modes (was +2.2 ps), port skew 23.0 and
24.8 ps at SS and FF. The one that failed, `record`, compares with release
1.3's recorded figures, and the top's cell area is now 7.1% under them. So
it reads `SIGNOFF FAIL` until a run with `--record` records the new
figures. `make aims` met 24 of 25 aims against the baseline (release 1.3's
top rebuilt on the new views). The I/O reference moves +14.8 to +19.9 ps
from release 1.3's figures, an interface change. No one-call `make signoff`
from a clean checkout and no release run has been made of the head.

All three levels of release 1.3 are signed off, from one call. `make signoff` in a fresh
clone at commit a714db9 with an empty `build/` (run 016,
runs/016_one_make_signoff.rst) rebuilt every level from its sources to
GDS. Its whole sign-off runs, with `--record`, read `SIGNOFF PASS` for the
lane (27 checks), the combine (27) and the top (28). The project's own
scripts passed in the same call: flat timing at SS, TT and FF in both modes
(with the lane's port budgets in all four positions, insertion and skew),
the hold-buffer, SLVT and utilization targets, the four-state reset check,
and the scan shift of all three levels. `signoff run --release` of every
level on the same build read `SIGNOFF PASS` (28, 28 and 29 checks).
`make handoff` built all 47 views from it, and the routed picture and the
clock excerpts came out unchanged. `signoff/pending` is empty. The
layouts are those of run 015; the DEF, SPEF and databases came out the
same byte for byte. Since a714db9 the GDS merge writes no time stamps, so
the GDS files are reproduced byte for byte as well.

Open in release 1.3: margins are thin. Sign-off hold is +2.2 ps at the top,
port skew at FF is 41.2 of 44.4 ps, and skew across the hierarchy at FF is
8.9 ps under its limit. The clock reports put the lanes' registers 16 to 17
ps earlier than flat timing does, since the views' latency assumed an ideal
edge (changed at the head, see above). Judged as the head's flat timing now
judges it, release 1.3's shift mode fails skew across the hierarchy (396.7
ps, from the divider on its chain). The lock check was not applicable in
run 016, since no lock stood beside the clone.

Figures: from run 016 at a714db9, unless the table says otherwise. The
recorded figures equal those of runs 012 (partitions) and 015 (top).
Console outputs are in `runs/signoff/`, recorded figures in
`runs/signoff.csv`.

RTL freeze: the RTL was frozen at 65a9d8e, and it has changed once since, in
b2ce3bc: each lane's quarter of a tile-parameter set copy has a clock gate of
its own. Flat timing of run 012 called for it (clk_core insertion 598.1 ps
against 595 ps at that gate's registers, and setup -6.3 ps at its enable).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 016 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 016 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 19/20 (main bench alone 28/19, 28/18, 27/19) | sign-off mutants group, run 016 (main bench alone: run 012) |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 016 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top +26.6 / +2.2 ps (sign-off); flat +9.9 / +2.8 ps | sign-off and flat timing, run 016 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top 0.972% on VDD and 0.973% on VSS | sign-off, run 016 |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top reads 38.4 ps at SS and 41.2 ps at FF, lane 29.0 ps, combine 21.3 ps | sign-off, run 016 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287.5 mW | sign-off, run 016 |
| DRC, LVS, routing | clean | clean at every level (DRC on a sample of windows at the top, LVS traced to the cells' pins, as the command notes) | sign-off, run 016 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,018 synthesized, 26,543 routed with 9,687 hold buffers | run 016 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 8.29% | own script, run 016 |
| Hold buffers | under 10% of cell area | whole design 7.09% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 19.2% | own script, run 016 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 016 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 012 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 561.5 ps and 580.0 ps | flat timing, run 016 |
| Skew across levels, flat | 100 ps | 88.2 ps (SS), 91.1 ps (FF) | flat timing, run 016 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes; worst outside setup +67.6 ps (lane 3's scan_in), worst outside hold +21.8 ps, worst inside +6.9 ps (lane 0's rst_n) | flat timing, run 016 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 016 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 016 |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 016 |
| Hold buffers, the top's own (recovery aim) | under 10% of its own cell area | candidate 017l at the head: 6,175 buffers, 12.83% (baseline 19.38%) | own script, run 017l |
| Skew across levels, flat, both modes (head) | 100 ps (aim 90 ps at FF) | candidate 017l: 74.8 ps (SS), 73.4 ps (FF); shift mode 74.8 / 60.5 ps | flat timing, run 017l |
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
