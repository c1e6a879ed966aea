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
``ifft2(sum over e of fft2(counts_e) * rot_e * w_e)``. At TW_BITS 12 the
transform is within 17 LSB of the DFT, and the tiles are within 52 LSB of the
reconstruction at any pixel (4.5% of the tile peak) and 4.2 LSB rms.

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
       or changed, and the input stalls while both tile sets are taken
   * - ``registers``
     - reset
     - reset value of every register, strobes on every byte, reserved bits,
       address bits 1:0, read-only registers, SLVERR on 15 unmapped
       addresses, a read and a write of one register taken in one cycle,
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
       offered with ENABLE 0 is held or discarded, later tiles correct
   * - ``reset_length``
     - reset
     - resets of 8 cycles (core, control and both) asserted at every cycle of
       a TILES read and of a PARAM write, then from random traffic with
       framing errors and backpressure; the next tile after them is correct
   * - ``framing``
     - framing
     - every framing code with N from 0 to 4094, a tile cut after 500 pixels
       at REPEATS 1 and one cut inside a pixel: no output from a dropped tile,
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

Results
~~~~~~~

All twelve runs pass under the sign-off command's design and bench groups on
``fre_top`` at commit c539de7, where Verilator builds the bench with random
initial values and a time unit of 1 ns. The workload run gives
``tile_cycles`` 16,384, and the runs take about 25 s together on one core.
The ``reset_length`` run first failed: after a core reset alone of 8 cycles
the AXI4-Lite readies were still high in its eighth cycle, because the core
reset reached the control domain through a synchroniser that its derived
clock does not need. The control domain now takes it directly.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage group passes on ``fre_top`` (90% of lines
and branches reached). Its mutant group passes with 26 of 30 mutants caught
over all modules and 18 of 20 in control logic. The first mutant run caught
24 of 30; of its survivors, one read a tile bank only through the macro's
held output and one wrote on W alone. The macro models now change their
output in every idle cycle, as the macro's output is not defined then, and
the registers run writes with AW and W up to three control cycles apart.
Both mutants are caught since.

The same bench tests the lane and the combine in place, and their mutant
groups pass too (sign-off runs of the routed partitions, runs/signoff/). The
survivors of the last runs at the three levels, each of which we found no
test at the ports to reach, are listed as weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``valid1`` stuck at 1 in the combine's ``pipe_busy``
     - it only keeps a clock gate open longer
   * - ``row_index[1:0] == 3`` stuck at 1 in the lane's corner-turn write
     - each partly filled word is written early and then again whole, into
       the bank that the column pass does not read
   * - ``~test_mode`` stuck at 1 in a 256x64 wrapper
     - the bench never raises ``test_mode``, so the SRAMs' idle hold in test
       mode is untested
   * - ``fft_valid`` stuck at 1 in the rotator's valid
     - the transform's column tag is low whenever its output is not valid
   * - the reset of the receiver's ``tile_done`` lost
     - the register follows ``good_end`` in every cycle, which is low in reset
   * - ``write_is_shift`` stuck at 1 in the register file's byte enables
       of the shift registers (run 010, top)
     - not analysed yet; a weakness of the bench until a test reaches it
   * - TUSER ignored in the receiver's ``continue_beat``
     - the extra pixel that it sends on a cut tile lands in the dropped set,
       which the next tile's first repeat overwrites
   * - lane: bit 7 of the constant part of the select in the transform's
       ``row_sum`` inverted
     - the select then points past the 128-bit word, whose value is
       undefined, and synthesis of the mutant is free to keep the old one
   * - lane: the corner turn's ``row_done`` inverted
     - the norm register then follows the running OR in every cycle, which
       holds its final value from the end of the row pass until the column
       pass has read it
   * - lane: the running check dropped from the schedule's ``begin_period``
     - the top's sequencer raises ``seq_start`` only after a period or in its
       last cycle, so a start never finds the lane in mid-period
   * - combine: ``in1_valid`` stuck at 1 in the accumulator's clock enable
     - it only keeps a clock gate open longer, as the four lanes' valids rise
       together
   * - combine: ``valid4`` stuck at 1 in the peak update
     - outside valid cycles the write data and bin hold the last valid
       values, so the OR takes the same magnitude again
   * - combine: a write enable stuck at 1 in an accumulator bank's chip
       enable
     - the extra cycles are reads, and every reader samples the bank in the
       cycle after its own request
