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

All three levels are signed off. The lane and the combine partition read
`SIGNOFF PASS` in their whole runs of run 012 (27 checks each, commit
a1d0845); their layouts have not changed since. The top read `SIGNOFF PASS`
with 28 checks in its whole run of run 015 (runs/015_case_held_nets.rst),
`make signoff-fre_top` in a clean checkout at commit 979cd63, on the layout
that commit builds. Release 1.2 (doc/release_notes.rst) hands over these
layouts: `signoff run --release` of every level in the same checkout at
979cd63 read `SIGNOFF PASS` (the top 29 checks, the lane and the combine 28
each; runs/signoff/*_release.txt). The project's own scripts pass on that
layout: flat timing at SS, TT and FF in both modes (with the lane's port
budgets in all four positions), the hold-buffer, SLVT and utilization
targets, the four-state reset check, and the scan shift of all three
levels; `make handoff` builds all 47 views from it. `signoff/pending` is
empty.

The figures were not made by one `make signoff` call: the partitions' whole
runs are those of run 012, and the top's whole run and the own scripts were
run at 979cd63 on layouts that the committed flow rebuilds (every stage of
the partitions reported its inputs unchanged).

What changed in run 015: the top's limits stage also measures the nets that
case analysis holds. The constraints hold `test_mode`, so the layout's
timing gave its buffer tree no slew, while sign-off judges those nets; one
of them (`net10515`, an `HB1xp67` driving 67 um of M5) read 346.1 ps
against 320 ps at SS in run 014. The stage lifts the case analysis while it
measures the tree, grows each driver whose net breaks the constraints'
256 ps, and routes the touched nets again; here it made that driver a
`BUFx2`, and sign-off's worst slew is now 280.9 ps.

Open: one `make signoff` from an empty `build/` has not been run at this
commit (the whole runs alone took 56, 36 and 113 minutes for the lane,
the combine and the top), so the closure issue's own test of done is not
yet met; margins are thin (sign-off hold +2.2 ps, port skew at FF 41.2 of
44.4 ps, skew across the hierarchy at FF 8.9 ps under its limit), the
clock reports put the lanes' registers 16 to 17 ps earlier than flat
timing does, because the views' latency assumes an ideal edge where the
ribs bring 87 to 98 ps of slew (traced in run 015; the reports are
unchanged), and the top's GDS is not
reproduced byte for byte (same DEF, another checksum).

Figures: the partitions' come from run 012 (one `make signoff` in a clean
checkout at a1d0845; the partitions have not changed since), the top's from
run 015's whole run at 979cd63 and its own scripts, unless the table says
otherwise. Console outputs are in `runs/signoff/`, recorded figures in
`runs/signoff.csv`.

RTL freeze: the RTL was frozen at 65a9d8e, and it has changed once since, in
b2ce3bc: each lane's quarter of a tile-parameter set copy has a clock gate of
its own. Flat timing of run 012 called for it (clk_core insertion 598.1 ps
against 595 ps at that gate's registers, and setup -6.3 ps at its enable).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, runs 012 and 015 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, runs 012 and 015 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 19/20 (main bench alone 28/19, 28/18, 27/19) | sign-off mutants group, run 012 |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 012 |
| Routed setup and hold, every mode and corner | not negative | lane +14.6 / +12.8 ps, combine +16.8 / +13.0 ps (sign-off, run 012); top +26.6 / +2.2 ps (sign-off, run 015); flat +9.9 / +2.8 ps | sign-off and flat timing, runs 012 and 015 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33% (run 012), top 0.972% on VDD and 0.973% on VSS (run 015) | sign-off |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top reads 38.4 ps at SS and 41.2 ps at FF (run 015), lane 29.0 ps, combine 21.3 ps (run 012) | sign-off and `make clock-reports` |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW (run 012), top with its partitions 287.5 mW (run 015) | sign-off |
| DRC, LVS, routing | clean | clean at every level (DRC on a sample of windows at the top, LVS traced to the cells' pins, as the command notes) | sign-off, runs 012 and 015 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed (run 012); top 11,018 synthesized, 26,543 routed with 9,687 hold buffers (run 015) | runs 012 and 015 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0% (run 012), top 8.29% (run 015) | own script |
| Hold buffers | under 10% of cell area | whole design 7.09% (top with 4 lanes and the combine); lane 4.5%, combine 4.1%, top's own 19.2% | own script, run 015 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 012 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.2 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 012 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 561.5 ps and 580.0 ps | flat timing, run 015 |
| Skew across levels, flat | 100 ps | 88.2 ps (SS), 91.1 ps (FF) | flat timing, run 015 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes; worst outside setup +67.6 ps (lane 3's scan_in), worst outside hold +21.8 ps, worst inside +6.9 ps (lane 0's rst_n) | flat timing, run 015 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 015 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 015 |
| Reset, four-state | no control output unknown after reset | none in 5,694 cycles | own check (make xprop), run 015 |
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
`make clock-reports`, `make clock-port-slew` (the partitions' register
arrival against the slew at their clock port), `make checks` (the four-state reset check,
scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
