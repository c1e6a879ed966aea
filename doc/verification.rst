Antwren-FRE verification
========================

Every result of the engine is checked against a bit-exact reference model,
``model/fre_model.py``. The model follows the arithmetic of the Antwren-FRE
specification step by step (repeat accumulation, forward transform, rotation
and weight, combine, inverse transform and tile exponent), so the testbench
compares output beats word for word and never needs a tolerance. It reads
TW_BITS from ``fre_pkg``, so the cases follow a change of that parameter once
they are regenerated.

.. code-block:: text

   python3 model/fre_model.py cases    # writes tests/cases/
   python3 model/fre_model.py check    # self-checks, exit 1 on any failure

Test data
---------

Counts are generated, not stored. A tile is described by a seed, a kind, a
value and a spot pixel, and every count is a hash of its repeat, pixel and
element:

.. code-block:: text

   key  = (repeat << 15) | (pixel << 5) | element
   x    = (seed ^ (key * 0x9E3779B1)) mod 2^32
   x   ^= x >> 16;  x = (x * 0x7FEB352D) mod 2^32
   x   ^= x >> 15;  x = (x * 0x846CA68B) mod 2^32
   x   ^= x >> 16

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - 0 (random)
     - ``x & value`` (value is a mask)
   * - 1 (spot)
     - ``value`` at the spot pixel, 0 elsewhere
   * - 2 (spot on noise)
     - kind 1 plus ``x & 1``, limited to 255
   * - 3 (graded by lane)
     - ``(x & value) >> (2 * (element / 8))``, so that the lanes' column
       shifts differ

The files in ``tests/cases`` are readable by ``$readmemh``. Each starts with
one comment line, and data lines carry no comments.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.tiles.hex``
     - 32 bits
     - 40 words a tile: seed, kind, value, spot, REPEATS, GAIN, framing, N,
       then the SHIFT register value of elements 0 to 31; 0xFFFFFFFF after
       the last tile
   * - ``NAME.expect.hex``
     - 72 bits
     - ``{tuser, tdata}`` of every output beat, 256 a good tile, in the order
       of the good tiles
   * - ``weights.hex``
     - 128 bits
     - word ``256 * L + r`` is lane ``L``'s weight word ``r``

The framing word is 0 for a good tile. A bad tile has TLAST early on beat N
(1), no TLAST on its last beat (2), or is cut short by the next tile's first
beat after beat N-1 (3).

The weights follow a radial Wiener profile for each element, 1.0 at the
origin, rising to about 1.6 at mid frequencies (2.2 for the centre element)
and tapered to zero near the corners. Bit 15 is set in every sixteenth slot of the odd elements,
because the bits above TW_BITS must be ignored.

Case sets
---------

.. list-table::
   :header-rows: 1

   * - Set
     - Tiles
     - Purpose
   * - ``workload``
     - 4 good, REPEATS 8, random counts (mask 0xFF), GAIN 0 to 2
     - throughput at full input rate, with shift vectors from the detector
       geometry
   * - ``single``
     - 4 good, REPEATS 1, GAIN 0, 3, 5 and 7
     - one repeat, wide range of input headroom
   * - ``sparse``
     - 5 good, REPEATS 1, GAIN 7
     - a 3-photon spot at pixel 0 with zero shifts, the same spot elsewhere
       with shifts, a full-scale spot (255), a spot on noise and an empty
       tile (EXP -48)
   * - ``params``
     - 6 good, REPEATS 1 to 3
     - a different GAIN and shift set in every tile, extreme shifts
       (-128 and 127) and a tile whose sums saturate at 0x7FFF
   * - ``framing``
     - 7 good and 6 bad, interleaved
     - every framing code, N of 1, 2046, 2047 and 4094
   * - ``reset``
     - 6 good, REPEATS 1, mask 0x0F
     - short tiles for runs with resets in between

Model self-checks
-----------------

``check`` compares the 32-point transform with a floating-point DFT on 4,032
frames in each direction (32,767 magnitude at most, plus full-scale tones),
reproduces the example of the specification (Tile exponent), and compares
every unsaturated good case tile with the floating-point reconstruction
``ifft2(sum over e of fft2(counts_e) * rot_e * w_e)``. At TW_BITS 14, the
design's value, the transform is within 3.2 LSB of the DFT (0.89 LSB mean),
and the tiles are within 51.4 LSB of the reconstruction at any pixel (5.3% of
the tile peak, at pixel (0,0)), within 0.92% of the peak outside row 0 and
column 0, and 4.3 LSB rms.

Most of that error is a bias. The half-up rounding of every stage leaves about
half an LSB on every point of the inverse transform's first pass. The shift by
U multiplies it, and the second pass gathers it into column 0 and row 0 of the
tile, so these pixels read about ``2^(U-1)`` LSB high. Elsewhere the error stays
near one LSB rms.

The check also confirms that the case files match the model. It fails when a
sine table entry is corrupted (``check --bad-sine 64``).

Top-level testbench
-------------------

The testbench ``tb/fre_tb.sv`` (module ``fre_tb``) holds one ``fre_top`` as
``dut`` with the own SRAM, clock gate and buffer models of ``tb/models``, and
checks it at its ports only. It reads the case files with ``$readmemh`` from
the project root, and each run, chosen by ``+test=NAME``, ends with the line
``BENCH PASS`` or ``BENCH FAIL``. ``+period_ns`` sets the clock period (0.889
by default), ``+seed`` the bench's random sequence and ``+trace_axi`` prints
every AXI4-Lite transfer.

.. code-block:: text

   verilator --binary --timing -j 4 --top-module fre_tb rtl/fre_pkg.sv \
       rtl/fre_sine_pkg.sv rtl/*.sv tb/models/*.sv tb/fre_tb.sv
   obj_dir/Vfre_tb +test=workload +period_ns=0.889

The bench drives and samples every port at the falling edge of ``clk``, so it
never races the design's rising edges. The AXI4-Lite signals change only at
the falling edge of a cycle with ``ctrl_phase`` high, half a cycle before the
``clk_ctrl`` edge that samples them. Before each tile the bench writes PARAM
and the 32 SHIFT registers from the tile's descriptor (only those that
change) and sets CTRL.ENABLE. For back-to-back tiles these writes are made
while the previous tile streams, starting 16 cycles after its first beat, and
they are answered at least 32 cycles before the next first beat. Weights are
loaded through WT_DATA0..3 and WT_COMMIT for the 113 radial bins that a tile
can address, ``r = min(255, (kx^2 + ky^2) >> 1)``, once per run and again
after every core reset.

Every output beat of a good tile is compared with its word in
``NAME.expect.hex``, TUSER included. The bench also checks the framing of
every beat (TUSER[0] on beat 0 only, TLAST on beat 255 only, one exponent in a
tile), that a beat held by a low ``m_axis_tready`` is neither withdrawn nor
changed, and that no tile comes out that no good input tile accounts for. A
run ends with every expected tile out, STATUS 0 and TILES and DROPPED equal
to the bench's counts. A watchdog ends a run that takes too long.

In every run, from 8 cycles after its first reset and outside shift mode, the
bench watches ``ctrl_phase`` against the clocking document (Divider and
control phase): it is never high in two cycles running, low in two only within 8
cycles of a core reset release, and every AXI4-Lite output changes only at a
``clk`` edge that ends a cycle with ``ctrl_phase`` high.

Resets are held for a whole number of rising edges. From the eighth cycle of
a reset until 8 cycles (core) or 4 cycles (control) after its release the
bench requires every AXI4-Lite ready and valid low, and for a core reset also
``s_axis_tready`` and ``m_axis_tvalid``. Its first AXI4-Lite access and its
first input beat then start in the next cycle.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it checks
   * - ``workload``
     - workload
     - four tiles at REPEATS 8 back to back: every tile against the model,
       ``s_axis_tready`` high in every input cycle, and ``FIGURE tile_cycles``
       (largest distance between first output beats) at most 16,384. It also
       prints ``steady_from_ns`` and ``steady_to_ns``, the first output beats
       of the first and last tile, as the window of steady activity.
   * - ``single``
     - single
     - tiles at REPEATS 1 back to back, GAIN 0 to 7
   * - ``backpressure``
     - reset
     - random ``m_axis_tready``, held low for 20,000 cycles during the first
       tile and toggling every cycle during the second: no beat lost, repeated
       or changed, and the input stalls while both tile sets are taken; then
       four tiles with ``m_axis_tready`` low for 40,000 cycles while the first
       one's last beat is on m_axis: every STATUS read during the stall and
       while the second tile leaves has OUTPUT_ACTIVE
   * - ``registers``
     - reset
     - reset value of every register, strobes on every byte, reserved bits,
       address bits 1:0, read-only registers, SLVERR on 15 unmapped
       addresses, shift vectors unchanged by writes to CTRL, PARAM, WT_DATA
       and to 32 unmapped words whose low address bits name every element,
       a read and a write of one register taken in one cycle,
       DROPPED counting and clearing, weight words spoilt and rewritten
       before a tile that starts in the cycle after the commit, SLVERR for
       WT_COMMIT during input, period and held output, and the STATUS bits
   * - ``core_reset``
     - reset
     - core reset during the output of a tile, with three tiles held, a
       fourth at the input and AXI4-Lite reads in flight: quiet ports, first
       access and beat in the first allowed cycle, reset values, loose beats
       discarded and not counted, next tiles correct
   * - ``ctrl_reset``
     - reset
     - control resets during the input of a tile and while it waits, with
       transfers in flight: both tiles keep their captured values, every
       register returns to its reset value, TILES and DROPPED are kept, a tile
       offered with ENABLE 0 is held or discarded, later tiles correct; then a
       tile's first beat offered 0 to 7 cycles after a CTRL write of 0 starts
       and after a control reset of 8 cycles starts at either control phase
       (24 trials, the receiver waiting with ``s_axis_tready`` high): each
       tile held at its first beat or taken whole, and out once, DROPPED 0
   * - ``reset_length``
     - reset
     - resets of 8 cycles (core, control and both) asserted at every cycle of
       a TILES read and of a PARAM write, then from random traffic with
       framing errors and backpressure; the next tile after them is correct,
       and the releases met the divider in the phase whose low phase the
       release stretches
   * - ``framing``
     - framing
     - every framing code with N from 0 to 4094, a tile cut after 500 pixels
       at REPEATS 1, one cut inside a pixel and one cut in place of its last
       beat by a one-beat tile (TUSER and TLAST): no output from a dropped tile,
       DROPPED counts every drop and stops at 0xFFFF after 65,540 one-beat
       tiles, and every good tile after them is correct
   * - ``params``
     - params
     - PARAM and all shift vectors rewritten with random values during every
       tile and while tiles wait for a period: each tile matches the model
       with the values captured at its first beat
   * - ``drain``
     - reset
     - input stopped after two tiles, both come out, and a tile whose last
       beat arrives during the drain comes out after it
   * - ``sparse``
     - sparse
     - the sparse tiles exact to the bit, the full-scale spot alone
   * - ``random``
     - params
     - tiles in random order with bad tiles, input gaps, idle stretches long
       enough for a drain, random ``m_axis_tready``, ``bready`` and ``rready``,
       and register read-backs under traffic

Several timings that the interface does not state are fixed by the bench: the
distance of register writes from first beats given above, the weights being
loaded again after a core reset, and ports quiet from the eighth cycle of a
reset rather than from its first. With ENABLE 0 the bench accepts a tile that
is held at its first beat as well as one that is taken and discarded.

Checks on the macros and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some faults change nothing at the ports, such as a clock gate that stays open
or an SRAM that is enabled when nobody reads it. The module ``fre_checked_tb``
(``tests/fre_checked_tb.sv``) holds the same testbench as ``bench`` and binds
checks to the SRAM macro models and to the clock gate cell. Macros and kit
cells are the only instances that keep their module and their names in the
flattened netlists that the sign-off command simulates, so the checks work on
the RTL and on every mutant. The bench tells them when test mode is on and
when the engine is idle.

.. list-table::
   :header-rows: 1

   * - Check
     - Instances
     - Rule
   * - SRAM idle in test mode
     - every macro
     - chip enable low while ``test_mode`` is high
   * - SRAM idle
     - every macro
     - chip enable low in every idle window
   * - clock gates closed
     - every clock gate but the status copy gate, which opens in every other
       cycle by design
     - enable low in every idle window
   * - corner-turn writes
     - both banks of each lane's corner turn
     - at most one write in any four cycles, since four row outputs make a
       word

The checks act in one run, ``+test=shift_mode``. It loads the weights, waits
for STATUS 0 and 256 more cycles, and keeps an idle window of 512 cycles. It
then sends a tile, resets the core for 8 cycles 4,000 cycles after the tile's
last beat, while the lanes read their corner turns for the tile's first column
pass, and keeps a second idle window. A second tile follows, and 1,000 cycles
after its last beat ``test_mode`` and ``scan_en`` rise for 24,000 cycles with
random ``scan_in``, which covers the rest of its period, the drain and the
combine's inverse transform. What the engine sends in that time is not
judged. After a reset of both domains a
third tile must match the model with the weights loaded at the start, and a
last idle window follows.

The lane has a bench of its own, ``fre_lane_start_tb``
(``tests/fre_lane_start_tb.sv``), which drives one ``fre_lane`` without data.
It starts a first period and sends the next start 300 cycles into the output
of the seventh column pass, which the lane's start rule allows. Every column
pass must then send 1,024 bins and begin 2,048 cycles after the one before,
over nine passes.

Both run as extra benches of the sign-off configurations (``[[extra_bench]]``
in the ``signoff`` folder): the checked run at all three levels, the lane
bench at the lane. Extra benches count for the coverage and mutant groups but
not at a release, and the bench group does not run them.

Results
~~~~~~~

All twelve runs pass under the sign-off command's design and bench groups on
``fre_top`` at commit c539de7, where Verilator builds the bench with random
initial values and a time unit of 1 ns. The workload run gives
``tile_cycles`` 16,384, and the runs took about 25 s together on one core.
The ``reset_length`` run first failed: after a core reset alone of 8 cycles
the AXI4-Lite readies were still high in its eighth cycle, because the core
reset reached the control domain through a synchroniser that its derived
clock does not need. The control domain now takes it directly.

On commits 8abcc89 (top) and 1908e66 (lane and combine) the same groups
pass at all three levels. The twelve runs took 40.8 s together at the top,
39.9 s at the lane and 43.3 s at the combine (the figure
``rtl_simulation_s``), on a machine shared with other runs (load average near
11 during the top's run). Two of the three are over the 40 s at which the
sign-off command notes that the gate-level and mutant groups slow down.
The additions of commit e4c70c3 cost little of that: run one after the other
on the same machine at a load average near 5, the twelve runs took 31.7 s of
processor time before them and 32.3 s after. The ``shift_mode`` run takes
about 3 s more in the mutant and coverage groups.

In the simulator, with ``fre_top`` started from random two-state values, the
``registers``, ``framing`` and ``shift_mode`` runs and the lane's start bench
pass; the other runs were not repeated there. From an all-X start every run
of the bench, before these changes as well, fails the quiet check of its first
reset, because ``clk_ctrl`` and the AXI4-Lite outputs are unknown until that
reset has acted (see the specification's Resets section). The lane's start
bench passes from an all-X start.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage group passes at every level. On commit
1908e66 the design's own bench alone reaches these shares of the RTL, and the
extra benches add nothing that shows at one decimal.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``fre_top``
     - 99.7%
     - 98.9%
   * - ``fre_lane``
     - 100.0%
     - 98.8%
   * - ``fre_combine``
     - 99.5%
     - 98.3%

The first mutant run of the top caught 24 of 30; of its survivors, one read a
tile bank only through the macro's held output and one wrote on W alone. The
macro models now change their output in every idle cycle, as the macro's
output is not defined then, and the registers run writes with AW and W up to
three control cycles apart. Both mutants have been caught since.

The same bench tests the lane and the combine in place. At each level the
mutant group draws 30 mutants over all modules and 20 more in control logic,
and passes when at least 26 and 14 of them are caught. The figures below come
from the sign-off command's mutant group (``signoff run signoff/LEVEL.toml
--only mutants -j 3``). Those before are from run 010 (``runs/signoff/``),
whose RTL and testbench equal those of commit eaaabd1. Those after are from
commit 8abcc89 for the top and 1908e66 for the lane and the combine, which
hold the same testbench and extra benches.

.. list-table::
   :header-rows: 1

   * - Level
     - All, run 010
     - Control, run 010
     - All, now
     - Control, now
     - Now, design's bench alone
   * - ``fre_top``
     - 27 of 30
     - 17 of 20
     - 30 of 30
     - 19 of 20
     - 27 and 19
   * - ``fre_lane``
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 20 of 20
     - 28 and 19
   * - ``fre_combine``
     - 28 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
     - 28 and 18

The last column counts only what the twelve runs of ``fre_tb`` catch, which
is what binds at a release, since extra benches do not count there.

Each of the survivors listed before now has a test or a proof, or stays
listed with its reason. Each new test was seen to fail on its mutant, applied
by hand to a copy of the RTL outside the repository and simulated with the
test's bench, and the mutant runs above catch the ones that were drawn again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where it survived
     - What catches it now
   * - ``valid1`` stuck at 1 in the combine's ``pipe_busy``
     - top, run 010
     - ``shift_mode``: the accumulator's data gate enable is high in the
       first idle window (caught, mutant 9 at the top)
   * - combine: ``in1_valid`` stuck at 1 in the accumulator's clock enable
     - combine, run 010
     - ``shift_mode``: the same data gate enable in the first idle window
       (caught, mutant 8 at the combine)
   * - combine: a write enable stuck at 1 in accumulator bank 0's chip enable
     - combine, run 010
     - ``shift_mode``: bank 0's chip enable is high in the first idle window
       (caught, mutant 99 at the combine)
   * - ``row_index[1:0] == 3`` stuck at 1 in the lane's corner-turn write
     - top (lane 2), run 010
     - ``shift_mode``: the corner-turn bank is written in consecutive cycles
       during the first tile (caught, mutant 19 at the top)
   * - ``~test_mode`` stuck at 1 in a 256x64 wrapper
     - top (bank 0) and combine (bank 1), run 010
     - ``shift_mode``: the inverse corner-turn bank's chip enable is high in
       test mode (caught, mutant 20 at the top and 7 at the combine)
   * - ``write_is_shift`` stuck at 1 in the byte enables of SHIFT10
     - top, run 010
     - ``registers``: SHIFT10 reads back the low byte last written to
       WT_DATA2 (caught, mutant 107 at the top)
   * - TUSER ignored in the receiver's ``continue_beat``
     - top, run 010
     - ``framing``: the tile cut in place of its last beat by a one-beat tile
       is taken as good, and its output puts every later tile out of step
       with the model (caught, mutant 108 at the top)
   * - lane: the running check dropped from the schedule's ``begin_period``
     - lane, run 010
     - ``fre_lane_start_tb``: the seventh column pass stops after 384 bins
       and the next begins 1,408 cycles after it (caught, mutant 107 at the
       lane)
   * - the reset of the receiver's ``tile_done`` lost
     - top, run 010 and now
     - a proof, below
   * - ``fft_valid`` stuck at 1 in the rotator's valid
     - top, in a draw before run 010
     - nothing at the ports, see below
   * - lane: bit 7 of the constant part of the select in the transform's
       ``row_sum`` inverted
     - lane, run 010
     - nothing, see below
   * - lane: the corner turn's ``row_done`` inverted
     - lane, run 010
     - nothing, see below
   * - combine: ``valid4`` stuck at 1 in the peak update
     - combine, run 010
     - nothing, see below

The receiver's ``tile_done`` takes ``good_end`` in every cycle when its reset
is lost. Its readers, the sequencer and the status unit, take it only when
their own reset is high, and their reset registers load the same value as the
receiver's. The proof builds a receiver with the register twice, as written and
without the reset, and shows by k-induction that the two agree whenever the
reset is high, given that a reset lasts at least two edges (the
specification's shortest is 8 cycles). A reset of one edge would let a tile
whose last beat is taken at that edge start a period after the reset.

.. code-block:: text

   sh tests/equivalence/tile_done.sh
   SBY [/tmp/fre_tile_done_proof/proof] summary: successful proof by k-induction.
   SBY [/tmp/fre_tile_done_proof/proof] DONE (PASS, rc=0)

With the second register following ``taken`` instead of ``good_end``, the same
script fails at step 11 (``DONE (FAIL, rc=2)``).

The remaining survivors are weaknesses that no test here reaches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - lane: bit 7 of the select constant in ``row_sum``
     - The mutant's select points past the 128-bit word, which is undefined
       in Verilog and in Yosys. Verilator keeps only the 7 index bits that
       the word needs, so its simulation of the mutant equals the original
       (seen in a separate Verilator test of the same select), and no bench
       can tell them apart. By the language's rules the select gives X, which
       a four-state simulator would show; none was run on the mutant.
   * - lane: ``row_done`` inverted
     - The norm register of the row pass's bank then follows the running OR
       in every cycle. A column pass reads the other bank, and a drain reads
       the same bank only after the OR has settled, so the value read is
       always the final one. Only a period without ``seq_first`` after a
       reset would read a norm that the row pass has not written, and the
       specification requires ``seq_first`` there. No proof was made, as it
       would need the lane's schedule, transform and corner turn together.
   * - combine: ``valid4`` stuck at 1 in the peak update
     - Outside valid cycles the write data and bin hold or run on for the
       three cycles of the pipeline tail, and the peak is taken in the cycle
       after bin 1023 of element 7, before the tail can change it. Only a gap
       inside a column pass could change the peak, and the lanes send every
       pass as 1,024 bins in consecutive cycles. No proof was made.
   * - ``fft_valid`` stuck at 1 in the rotator's valid
     - Not drawn in run 010 or now. The transform's tag pipeline has no reset,
       so after a reset of 8 cycles in a column pass, or from the power-up
       state, column tags reach the rotator as spurious bins when the next
       period starts. With the RTL's own assertions, as when the lane is the
       mutated level, the combine's hazard check fails in ``core_reset`` and
       ``shift_mode``. At the top the mutant runs have no RTL assertions, and
       without them ``core_reset``, ``reset_length`` and ``shift_mode`` pass
       on the mutant. As far as we can see, the spurious bins go to the
       accumulator set that the next tile's element 0 overwrites, and a
       spurious tile would need the reset within about 40 cycles after the
       last read of an element-7 pass, which the bench cannot time from the
       ports.
