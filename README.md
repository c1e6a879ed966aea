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

The routed top of 09e3c0a (run 021), drawn by `make top-routed-picture`.

The documents are in `doc/`: the specification, the interface (ports,
registers and what happens where requests meet), floorplan, clocking,
flat timing, verification, integration notes, release notes and the design
review.

## Status

Signed off: `SIGNOFF PASS` at every level, in the whole runs and in the
release runs (release 1.6).

The figures come from run 021 (runs/021_pad_spacing.rst): every level built
from an empty `build/` in a fresh clone, the partitions at def491c and the
top at 09e3c0a (the partitions' databases are byte for byte the same at
both commits), with the whole sign-off run of each level (`--record`) and
its release run.

| Level | Whole run | Release run |
|---|---|---|
| fre_lane | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| fre_combine | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| fre_top | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

Sign-off's drc runs the flow's KLayout deck on a sample of windows of a
large die (491 of the top's 2,451 windows of 10 um, a fifth), and
that deck's spacing rules for M1 to M3 pass over every gap that touches an
edge of 36 nm or less, and on M8 and M9 a short edge against a long one.
The project's own deck, rules/metal_spacing.drc, which sign-off's drc runs
on each level's whole GDS (`[decks] own`), measures those rules and each
metal layer's least spacing over the whole die: M1 to M3 S.2 to S.6, line
ends on M4 to M7, M8 and M9 S.2 and S.3. It finds no fault at any level.
It does not measure line ends on adjacent tracks and parallel run length on
M4 to M7, the width-dependent rules of M8 and M9, or any cut layer; no
check measures those over the whole die. `make gaps` runs the same deck
alone (reports in `runs/gaps/`).

The power grid's via stacks from the M2 rails draw M3 pads 90 nm wide; a
stage after routing draws them 38 nm tall, so that their sides are long
edges in the kit's rules, and reroutes the nets near them
(flow/pad_eco.tcl). The top is laid out against the partitions' timing
views at timing closure, before that stage; sign-off, flat timing, the clock
reports and the hand-off read the views of the final databases
(mk/backend.mk).

The project's own scripts on the layouts of 09e3c0a pass: flat timing at
SS, TT and FF in both modes, the hold-buffer, SLVT and utilization targets
of every level (the top's own hold buffers 4,669, 9.40% of its own cell area), the
four-state reset check, the scan shift of all three levels and the metal
spacing deck. `make aims`
reads 17 of its 25 aims met, as at release 1.5 (the misses are listed in
runs/021_pad_spacing.rst).

Weak points, none of them failing: a lane port's outside hold budget at FF
has 0.7 ps to spare in flat timing (u_lane1, `seq_headroom1[1]`); the
shift-mode hold at the top is thin in sign-off (+2.2 ps at FF); the
lanes' design slew at their clock port is loose (110 ps at SS against the
pins' 34 to 46 ps); the partitions keep mutant survivors (table below). The
top's placement and clock tree follow any change of the partitions' views,
and the top's own hold-buffer share has come out between 9.2% and 11.6% across
trial layouts.

The top's own hold buffers meet the 10% target because the functional
mode checks the hold of the control registers' loads into the tile
parameters' shadows and the weight commit one `clk` cycle back (those loads
are taken only in the core cycle after a control edge, which an RTL
assertion and the testbench check), and a layout stage repairs the shift
mode's hold on the routed top (clocking document, What limits the top).

Console outputs of run 021 are in `runs/signoff/` (those of earlier runs in
`runs/signoff/020/` and as the run records name them), recorded figures in
`runs/signoff.csv`, clock excerpts in `runs/clock/`, the metal spacing
reports in `runs/gaps/`. Releases 1.3 (a714db9), 1.4 (04a98fd) and 1.5
(21b2f7a) are rebuilt from their own commits; see the release notes.

RTL freeze: the RTL was frozen at 65a9d8e. It changed in b2ce3bc (each
lane's quarter of a tile-parameter set copy has a clock gate of its own) and
in run 018 for three faults of the top's own logic (98abf19, aca902b,
1ea3d1d) and an assertion (ce4521a). Runs 019 to 021 changed no RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16,384 cycles a tile | 16,384 (`FIGURE tile_cycles`) | testbench workload run, run 021 |
| Testbench | every run passes | every run passes at every level | sign-off bench group, run 021 |
| Mutants | 26 of 30, 14 of 20 in control logic | lane 28/30 and 20/20, combine 30/30 and 19/20, top 30/30 and 20/20 (the main bench alone: lane 28 of 30, combine 28 of 30 and 18 of 20, top 27 of 30 and 20 of 20) | sign-off mutants group, run 021 |
| Coverage | 90% of lines and branches | top 99.7% / 99.0%, lane 100% / 98.8%, combine 99.5% / 98.3% | sign-off coverage group, run 021 |
| Routed setup and hold, every mode and corner | not negative | lane +14.2 / +11.2 ps, combine +16.8 / +12.8 ps, top +43.7 / +2.2 ps (shift at FF; func at FF +9.0 ps) (sign-off); flat +10.5 / +8.4 ps | sign-off and flat timing, run 021 |
| Static IR drop | 0.5% a partition, 1.5% the top | lane 0.33%, combine 0.33%, top 0.973% on VDD and on VSS | sign-off, run 021 |
| Port skew at the port registers | 5% of the period (44.4 ps) | sign-off clocks group passes at every level; the top reads 20.8 ps at SS and 19.4 ps at FF, lane 28.9 ps, combine 21.3 ps | sign-off, run 021 |
| Power on the workload | | lane 63.2 mW, combine 29.6 mW, top with its partitions 287.9 mW | sign-off, run 021 |
| DRC, LVS, routing | clean | every level passes sign-off's drc (the flow's deck, on a sample of windows at the top, and the project's metal spacing deck on the whole die: no fault), LVS (traced to the cells' pins, as the command notes) and routing | sign-off, run 021 |
| Cells | lane 24,000, combine 19,000, top 10,000 (plan) | 23,920 and 19,540 routed; top 11,014 synthesized, 21,395 routed with 4,669 hold buffers | run 021 |
| SLVT share | at most 28% of cells | lane 17.5%, combine 12.0%, top 9.94% | own script, run 021 |
| Hold buffers | under 10% of each level's own cell area | top 9.40% (4,669 buffers), lane 4.52%, combine 4.13%; whole design 5.27% (a figure) | own script, run 021 |
| Utilization | lane 52%, combine 54% | 51.1%, 53.4% routed | own script, run 021 |
| Partition clock | one latency, 80 ps skew | lane 276 ps, skew 40.0 ps; combine 284 ps, 26.5 ps (SRAM pins included, sign-off) | sign-off, run 021 |
| Insertion delay, flat | 595 ps, 714 ps control (SS) | 551.8 ps and 575.3 ps; shift mode 588.9 ps | flat timing, run 021 |
| Skew across levels, flat | 100 ps | 77.7 ps (SS), 75.7 ps (FF); shift mode 91.3 / 72.5 ps | flat timing, run 021 |
| Partition clock-port slew, flat | at most the design slew of the partition's views | lanes 34.0 to 45.4 ps against 110 / 100 / 100 ps (SS / TT / FF); combine 26.8 / 20.9 / 18.3 ps against 35 / 25 / 25 ps | flat timing, run 021 |
| Lane port budgets in four positions | 533 ps outside, 356 ps inside | every port of every copy within its budget at SS, TT and FF in both modes (least: 0.7 ps, lane 1 `seq_headroom1[1]` outside hold at FF) | flat timing, run 021 |
| Die area, aspect, channels | 235,637 um2 (locked goal), at most 2:1, at most 12 um | 420.336 x 560.52 um = 235,606.7 um2, 1.33:1, 11.88 um | sign-off goals, run 021 |
| Scan chains | at most 500 flops, within one partition | lane 10 x 369, combine 10 x 366, top 14 x 375 or fewer; every chain of all three levels shifts | own scan check, run 021 |
| Reset, four-state | no control output unknown after reset | none in 5,696 cycles | own check (make xprop), run 021 |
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
`make clock-reports`, `make gaps` (the metal spacing deck alone on each
level's whole GDS), `make signoff-consoles` (copies the sign-off
consoles into `runs/signoff/`), `make clock-port-slew` (the partitions' register
arrival against the slew at their clock port), `make checks` (the four-state reset check,
scan shift and target scripts), and
`python3 model/fre_model.py cases` to regenerate the test cases after a
change of TW_BITS.
