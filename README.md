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

The routed top of 78bddc6 (run 020), drawn by `make top-routed-picture`.

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), floorplan, clocking,
flat timing, verification, integration notes, release notes and the design
review.

## Status

Not signed off. Release 1.5 (run 019) is the last release that the sign-off
command passed at every level, but its top's GDS breaks the kit's M3.S.1
rule at (300.356, 543.264) um, where a top wire's line end stands 14 nm
from an M3 pad of lane 3's power grid, which reaches 17 nm past the lane's
outline. Sign-off did not show it: its DRC runs the flow's deck on a sample
of windows at this size, and that deck passes over gaps at short edges.

Run 020 (runs/020_abstract_overhang.rst) mends it. The partitions' abstracts
now block the metal and cuts that their GDS draws past the outline, and the
top's last routing stage adds those pieces to the partitions' blockages and
reroutes the top nets that come near them (217 nets); the stages before it
lay the top out as in release 1.5. The project's own gap check, `make
gaps`, measures every gap below each metal layer's least spacing, M1 to M9,
over the whole die of each level.

Where each level stands:

- The lane and the combine: layouts unchanged (their GDS byte for byte
  those of a build of 7efcff8, release 1.5's commit), `SIGNOFF PASS` in the
  whole runs (28 checks each, `--record`) and the release runs (29 each) of
  one `make signoff` at 7b5c83f in a fresh clone; `make gaps` finds no gap.
- The top at 095a741, built in that clone: the whole run read `SIGNOFF
  FAIL`, 28 checks passed and the routing check failed, 85 spacing items on
  M4 and M5 between top wires and the partitions' blockages past their
  outlines, which sign-off counts as wide metal (runs/signoff/020/). The
  drc check passed.
- The top at 78bddc6 mends that (the pieces join the partitions' own
  blockages, and the router reads 0 violations against them). On a build of
  that tree: `signoff run --only routing` passes (6 of 6 items; such a run reads SIGNOFF PARTIAL); flat timing passes at every corner and
  mode and `make gaps` finds no gap. The whole and release sign-off runs
  of the top on it have not run yet: they take some 95 minutes, more than
  was left.

The project's own scripts on the build of 095a741 (the top's placement and
clock tree are the same at 78bddc6) pass: flat timing at SS, TT and FF in
both modes (every lane's clock pin at 34.0 to 45.4 ps against its design
slew of 110 / 100 / 100 ps, the combine's at 26.9 / 20.9 / 18.3 ps against
35 / 25 / 25 ps), the hold-buffer, SLVT and utilization targets of every
level (the top's own hold buffers 4,669, 9.40% of its own cell area; the
whole design 5.27% as a figure), the four-state reset check, the scan shift
of all three levels (10, 10 and 64 chains) and the metal-gap check. `make
aims` was not run on it.

Sign-off's DRC does not cover the whole layout at this size: on a die of
over 36 windows of 10 um it runs the flow's deck on a sample of windows (491
of the top's 2,451), and that deck's M1 to M3 spacing rules pass over any
gap with an edge of 36 nm or less on either side. `make gaps` stands in for
both, for the least spacing of each metal layer; the wider tip-to-side and
tip-to-tip rules of M1 to M3 and the cut layers are measured by neither
over the whole die. No pending row is listed for this, since sign-off's drc
check passes and its rules allow no row under which nothing fails.

The top's own hold buffers meet the 10% target because the functional
mode checks the hold of the control registers' loads into the tile
parameters' shadows and the weight commit one `clk` cycle back (those loads
are taken only in the core cycle after a control edge, which an RTL
assertion and the testbench check), and a layout stage repairs the shift
mode's hold on the routed top (clocking document, What limits the top).

Figures: from run 020 unless the table says otherwise: the partitions'
sign-off runs at 7b5c83f, the top's at 095a741, the own scripts on the
build of 095a741. Console outputs of run 020 are in `runs/signoff/020/`
(release 1.5's in `runs/signoff/`), recorded figures in `runs/signoff.csv`, clock excerpts in
`runs/clock/`, the metal-gap reports in `runs/gaps/`. Releases 1.3
(a714db9), 1.4 (04a98fd) and 1.5 (21b2f7a) are rebuilt from their own
commits; see the release notes.

RTL freeze: the RTL was frozen at 65a9d8e. It changed in b2ce3bc (each
lane's quarter of a tile-parameter set copy has a clock gate of its own) and
in run 018 for three faults of the top's own logic (98abf19, aca902b,
1ea3d1d) and an assertion (ce4521a). Runs 019 and 020 changed no RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 020 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 020 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 20/20 (main bench alone 28/19, 28/18, 27/20) | sign-off mutants group, run 020 |
| Coverage | 90% of lines and branches | top 99.7% / 99.0%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 020 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps, top at 095a741 +45.8 / +4.7 ps (shift at FF; func at FF +9.0 ps) (sign-off); flat +9.9 / +10.1 ps | sign-off and flat timing, run 020 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top at 095a741 0.973% on VDD and on VSS | sign-off, run 020 |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top at 095a741 reads 20.4 ps at SS and 18.8 ps at FF, lane 29.0 ps, combine 21.3 ps | sign-off, run 020 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287.9 mW (095a741) | sign-off, run 020 |
| DRC, LVS, routing | clean | partitions clean; the top at 095a741 passes DRC (on a sample of windows) and LVS (traced to the cells' pins), as the command notes, and fails sign-off's routing check (85 spacing items, mended at 78bddc6, where `--only routing` passes); no metal gap below the least spacing on M1 to M9 over the whole die of any level (`make gaps`) | sign-off and `make gaps`, run 020 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,014 synthesized, 21,393 routed with 4,669 hold buffers | run 020 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 9.94% | own script, run 020 |
| Hold buffers | under 10% of each level's own cell area | top 9.40% (4,669 buffers), lane 4.52%, combine 4.13%; whole design 5.27% (a figure) | own script, run 020 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 020 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 020 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 552.4 ps and 575.1 ps; shift mode 588.8 ps | flat timing, run 020 |
| Skew across levels, flat | 100 ps | 77.8 ps (SS), 75.4 ps (FF); shift mode 91.4 / 72.1 ps | flat timing, run 020 |
| Partition clock-port slew, flat | at most the design slew of the partition's views | lanes 34.0 to 45.4 ps against 110 / 100 / 100 ps (SS / TT / FF); combine 26.9 / 20.9 / 18.3 ps against 35 / 25 / 25 ps | flat timing, run 020 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes | flat timing, run 020 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 020 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 020 |
| Reset, four-state | no control output unknown after reset | none in 5,696 cycles | own check (make xprop), run 020 |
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
