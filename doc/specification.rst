Antwren-FRE specification
=========================

The Antwren-FRE reconstructs image-scanning confocal tiles. It takes the photon
counts of a 32-element detector, transforms each element's 32x32-pixel tile to
the frequency domain, rotates every bin by the element's sub-pixel shift,
weights it by a radial Wiener weight, sums the 32 spectra and transforms the
sum back to one real tile. It runs on one 1.125 GHz clock (``clk_core``,
888.9 ps) in ASAP7 and is built in three levels: four copies of the lane
``fre_lane``, one combine partition ``fre_combine`` and the top ``fre_top``.

Ports and registers are in :doc:`interface`. Floorplan and clocking are
derived in :doc:`floorplan` and :doc:`clocking`.

Data flow
---------

A scan pixel arrives as two beats of the 128-bit input stream. Beat 0 carries
elements 0 to 15 and beat 1 elements 16 to 31, one byte each, element ``i`` of
a beat in bits ``8i+7:8i``. A tile is 1024 pixels in raster order (pixel
``p = 32y + x``), sent REPEATS times (1 to 8) back to back, so a tile is
``2048 * REPEATS`` beats.

The top holds beat 0 in the pixel assembly register until beat 1 arrives and
then hands every lane its eight elements in the same cycle. Lane ``L`` owns
elements ``8L`` to ``8L+7``, so lanes 0 and 1 take their bytes from beat 0 and
lanes 2 and 3 from beat 1.

Each lane adds the repeats of a tile into one of its two tile sets, runs the
forward 2-D transform of each of its eight elements in turn, rotates and
weights every bin and sends the spectrum east. The combine adds the four
lanes' spectra and the eight elements of each lane into an accumulator,
transforms the accumulated spectrum back and sends the real tile, 256 beats
of four 16-bit pixels, to the top, which puts it on the output stream.

Tile reception and framing
--------------------------

The top counts beats from TUSER[0]. A tile is good when its last beat (beat
``2048 * REPEATS - 1``) carries TLAST and no beat before it does. Three cases
drop a tile, count it in DROPPED and give no start pulse:

* TLAST on an earlier beat. The receiver then waits for the next TUSER[0].
* the last beat without TLAST. Beats up to the next TUSER[0] are taken and
  discarded.
* TUSER[0] on any beat after the first. The dropped tile's set is reused at
  once by the new tile, which starts with that beat.

Beats that arrive while the receiver waits for TUSER[0] are taken and
discarded, and are not counted. A dropped tile leaves partial sums in its set,
which the next tile overwrites (its first repeat writes without reading).

GAIN, REPEATS and all 32 shift vectors are captured from the core-domain
shadows of PARAM and SHIFT0..SHIFT31 when a tile's first beat is taken, and
stay with that tile's set until the tile has been transformed. A register write
reaches the core shadow no later than the cycle in which its BVALID rises, so a
tile takes every value whose write response came before its first beat, and a
write after the first beat applies to the next tile.

Every pixel goes to the lanes with four flags: ``in_first`` (pixel 0 of repeat
0), ``in_set`` (the tile set), ``in_fresh`` (repeat 0: write without reading)
and ``in_gain``. The lane restarts its pixel count at ``in_first``, so a
dropped tile cannot shift the pixels of later tiles.

Repeat accumulation
-------------------

For each element the lane keeps a 16-bit sum per pixel. With ``c`` the 8-bit
count and ``g`` the tile's GAIN:

.. code-block:: text

   fresh:      s = min(c << g, 0x7FFF)
   otherwise:  s = min(s_old + (c << g), 0x7FFF)

A tile set is four fakeram_256x128 macros: pixel ``p`` lives in macro
``p mod 4`` at address ``p / 4``, and the word holds the pixel's eight sums,
element ``k`` of the lane in bits ``16k+15:16k``. The read-modify-write reads a
pixel's word and writes it back fewer than eight cycles later. Pixels reach a
lane at most every second cycle, so the read and the write of any cycle go to
different macros.

Each lane also keeps, per set, the OR of every sum that it writes during the
tile, restarted by the write of the tile's first pixel so that late writes of
a dropped tile do not count, and reports the set's headroom: the number of leading zeros of that
15-bit OR, at most 14 (``seq_headroom0``, ``seq_headroom1``). The top takes the
smallest headroom of the four lanes as the tile's input shift NORM (0 to 14),
and sends it with the start pulse.

Schedule
--------

A tile period is eight slots of 2048 cycles, 16,384 cycles in all. Slot ``e``
is the row pass of element ``e`` (cycles 0 to 1023 of the slot) followed by
the column pass of element ``e-1`` (cycles 1024 to 2047). In slot 0 the column
half carries element 7 of the previous tile, so each lane keeps that tile's
shift vectors and each element's column shift R until then, and the combine
keeps each tile's GAIN and NORM with its accumulator set. A period whose start has the
``seq_first`` flag has no data in that half (first period after reset, or after
a drain).

The sequencer in the top starts a period when a complete tile waits, the
previous period has ended and the combine reports ``seq_ready``. Tiles are only
taken while CTRL.ENABLE is 1: while it is 0, ``s_axis_tready`` is low whenever
the receiver waits for a first beat, and a beat with TUSER[0] that cuts a tile
short drops that tile and is itself discarded. The start comes 32 cycles or
more after the tile's last beat, so that the lanes' last writes and headroom
reports have settled. When a period ends with no tile ready, the sequencer
runs a drain: one slot with only the column pass of element 7, so that the last
tile of a scan comes out. The next period after a drain has ``seq_first``.

A lane begins a period at the first cycle, on or after the start pulse and the
end of its previous period, at which its transform's frame counter is at 0.
This keeps the transform's 32-point frames aligned without a reset of the
pipeline. All lanes leave reset in the same cycle, so they stay in lockstep.

The tile set of a period is free for the next tile once the row pass of element
7 has read it. The top frees it at cycle 1088 of slot 7, which leaves room for
the lanes' alignment (up to 31 cycles), the two stations and the read pipeline.

Forward transform
-----------------

Samples are 16-bit two's-complement complex numbers. One radix-2 single-delay
feedback pipeline per partition computes 32-point decimation-in-frequency
transforms, one sample a cycle, in natural input order and bit-reversed output
order. Each of the five stages combines ``a = x[i]`` and ``b = x[i+h]`` within
blocks of ``2h`` points (``h`` = 16, 8, 4, 2, 1):

.. code-block:: text

   x[i]   = rnd1(a + b)                rnd1(v) = (v + 1) >>> 1
   x[i+h] = twiddle(sat16(rnd1(a - b)), i * 16 / h)

``i`` counts from 0 within its block. The sum cannot overflow, and the
difference only for ``a = 32767, b = -32768``. ``twiddle(d, k)`` multiplies by ``W^k = exp(-j*2*pi*k/32)`` (forward) or
``exp(+j*2*pi*k/32)`` (inverse). ``k = 0`` passes ``d`` unchanged. Otherwise,
with ``C`` and ``S`` the cosine and sine table values of the angle:

.. code-block:: text

   forward:  re = sat16((dr*C + di*S + 2^(T-2)) >>> (T-1))
             im = sat16((di*C - dr*S + 2^(T-2)) >>> (T-1))
   inverse:  re = sat16((dr*C - di*S + 2^(T-2)) >>> (T-1))
             im = sat16((di*C + dr*S + 2^(T-2)) >>> (T-1))

``T`` is TW_BITS, 14 in this design (package parameter, accepted 10 to 14). Output sample ``j``
of a frame is bin ``bitrev5(j)``.

The sine table has 129 entries, ``Q16[i] = round(sin(pi*i/256) * 32768)``
limited to 32767, generated by ``model/tables.py`` into ``rtl/fre_sine_pkg.sv``.
An angle of ``n/512`` turns (``n`` in 0..511) has ``S`` and ``C`` from the
table by quarter-wave symmetry, each rounded to ``T`` bits as
``min((Q16 + 2^(15-T)) >> (16-T), 2^(T-1) - 1)`` with its sign applied after
rounding. The transform's ``W^k`` uses ``n = 16k``.

Row pass of element ``e``: for ``y`` = 0..31 a frame of ``x`` = 0..31, the
input ``s << NORM`` with zero imaginary part. Output ``j`` of row ``y`` is bin
``kx = bitrev5(j)``. Four consecutive outputs are written as one word of the
element's corner-turn bank (``e mod 2``) at address ``8y + j/4``, output
``j mod 4`` in bits ``32(j mod 4)+31 : 32(j mod 4)``, real part low.

The lane tracks the OR of ``mag(re) | mag(im)`` over the row pass's 1024
outputs, with ``mag(v) = v >= 0 ? v : ~v`` (15 bits), and sets the element's
column shift ``R[e] = min(lzc15(OR), 7)``.

Column pass of element ``e``: for ``kx`` = 0..31 a frame of ``y`` = 0..31,
reading the point of row ``y`` and bin ``kx`` and shifting both parts left by
``R[e]``, which cannot overflow. Output ``j`` of column ``kx`` is bin
``ky = bitrev5(j)``. The 1024 bins leave in the order ``b = 32*kx + j``.

Rotation and weight
-------------------

With ``kxs`` and ``kys`` the signed bin numbers (``k < 16 ? k : k - 32``) and
the element's shift vector ``(sx, sy)`` in 1/16 pixel (signed 8-bit):

.. code-block:: text

   n  = (kxs*sx + kys*sy) mod 512
   yr = (ar*C + ai*S + 2^(T-2)) >>> (T-1)        17-bit result
   yi = (ai*C - ar*S + 2^(T-2)) >>> (T-1)
   r  = min(255, (kxs^2 + kys^2) >> 1)
   w  = weight word r, element slot k, low T bits (unsigned, 2 integer bits)
   zr = (yr*w + 2^(T-4)) >>> (T-3)               20-bit result
   zi = (yi*w + 2^(T-4)) >>> (T-3)

``(ar, ai)`` is the column-pass output. The rotation is by ``exp(-j*2*pi*n/512)``
with the table values of angle ``n``, also for ``n = 0`` (a gain of
``1 - 2^(1-T)``). The lane sends ``out_spec = {zi, zr}``
with the element's column shift ``R[e]`` on ``out_norm``. ``|z|`` stays below
``2^19`` without saturation.

Combine
-------

The combine aligns each lane's bin to a common scale and adds the four:

.. code-block:: text

   sum[b] = sum over lanes L of  z_L[b] << (7 - R_L)      (29 bits)

and accumulates the eight elements of a tile into a 32-bit signed complex
accumulator. Bin ``b`` of the tile set ``A`` lives in macro ``b mod 2`` of the
set at address ``(b mod 512) >> 1``; bins ``b < 512`` use bits 63:0 of the word
(real in 31:0) and bins ``b >= 512`` bits 127:64. The first element of a tile
adds to zero and keeps the partner half of the word. The read-modify-write has
an odd depth, so each macro sees a read or a write in any cycle, not both.

With ``mag32(v) = v >= 0 ? v : ~v`` (31 bits), the combine tracks the OR of ``mag32`` of the real and imaginary parts of every
value written by the tile's last element (element 7), which are the final sums, and sets ``P`` to the index of its highest one (0 when the
OR is 0). The accumulator shift is ``Q = P - 14`` (-14 to 16).

Inverse transform
-----------------

Pass 1: for ``kx`` = 0..31 a frame of ``ky`` = 0..31, reading bin
``32*kx + bitrev5(ky)``, scaled to 16 bits:

.. code-block:: text

   Q > 0:   v = sat16((acc + 2^(Q-1)) >>> Q)
   Q <= 0:  v = acc << -Q

The inverse transform's output ``j`` is row ``y = bitrev5(j)``, written to the
combine's two fakeram_256x64 corner-turn banks at word ``16*kx + j/2`` (macro
``word >> 8``), output ``j mod 2`` in bits ``32(j mod 2)+31 : 32(j mod 2)``.
The OR of ``mag(re) | mag(im)`` over pass 1 gives ``U = lzc15(OR)`` (0 to 15).

Pass 2: for ``y`` = 0..31 a frame of ``kx`` = 0..31, each point shifted left by
``U``. Output ``j`` is pixel ``x = bitrev5(j)``, and the pixel value is the real
part. Pass 2 starts once pass 1 has written its last point. The pixels leave in
raster order, four a beat, pixel ``x = 4i + m`` of row ``y`` in bits
``16m+15:16m`` of beat ``8y + i``. Output backpressure stops pass 2 for as long
as it lasts.

Tile exponent
-------------

A tile's output pixels ``o`` relate to the reconstruction in photon counts by
``o * 2^EXP``, with

.. code-block:: text

   EXP = Q + 2 - GAIN - NORM - U          (-48 to 18)

which goes out as a 7-bit two's-complement number in TUSER[7:1] of every beat.
The reconstruction is ``ifft2(sum over e of fft2(counts_e) * rot_e * w_e)``,
with ``w`` the weight's real value, so a weight of 1.0 in every slot and zero
shifts returns 32 times the mean photon count per element for a flat tile.

Example (REPEATS 1, GAIN 7, 3 photons in one pixel for every element): each
sum is 384, NORM is 6 and the row pass starts from 24,576. The row pass gives
768 in each bin of that row, R is 5, and every column bin is 768 again. With
unit weights each bin carries ``z = 2 * 768 = 1536``, the combine adds
``32 * 1536 * 4 = 196,608``, Q is 3, and the inverse transform puts 24,576 at the
pixel. EXP is ``3 + 2 - 7 - 6 - 0 = -8``, so the pixel reads 96 photons.

Accuracy: at TW_BITS 14 the specified arithmetic lies within 5.3% of the
tile's peak of the floating-point reconstruction at any pixel (51.4 LSB at
most, 4.3 LSB rms), over the 34 unsaturated good tiles of the case sets
(``model/fre_model.py check``). Most of it is the rounding bias of about
``2^(U-1)`` LSB that the inverse transform gathers in row 0 and column 0; it is
largest at pixel (0,0), where it reached the 5.3% on a sparse tile at U 5, and
outside row 0 and column 0 the error stays within 0.92% of the peak. The bias
does not scale with the peak, so a tile with a lower peak at the same U reads
a larger share at pixel (0,0).

Resets
------

``core_rst_n`` resets the whole engine. It is synchronised in the top by two
flip-flops, pipelined to the partitions through the same stations as their
data, and resets the control domain through a copy synchronised to
``clk_ctrl`` that stays low for four control cycles after the core reset ends.
Its minimum length is 8 cycles of ``clk``. The synchronisers delay its effect:
``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth cycle of the
reset and every AXI4-Lite ready and valid from the eighth, and all tiles held,
in transform or in output are lost. After ``core_rst_n`` rises at the port,
the AXI4-Lite readies rise within 16 cycles of ``clk``, when the stretched
control reset has ended. The reset clears CTRL.ENABLE, so ``s_axis_tready``
stays low after it until software sets ENABLE.

``ctrl_rst_n`` alone resets the AXI4-Lite slave and every register to its reset
value (CTRL.ENABLE 0). Its minimum length is 8 cycles of ``clk`` (four control
cycles). The AXI4-Lite readies and valids are low from the eighth cycle of the
reset and rise within 8 cycles of ``clk`` after it rises at the port. The core domain goes on: tiles already taken finish with the values
captured for them, and no new tile is taken until software sets ENABLE again.
The core shadows of PARAM and the shift vectors take the reset values too, so
a tile that starts after the reset uses GAIN 0, REPEATS 1 and zero shifts
until software writes them. A first beat taken before the reset reaches the
core starts its tile with the values from before the reset; from the seventh
cycle of the reset on (the sixth, at one of the two control phases) no first
beat is taken.

Flip-flops have synchronous resets only. The weight tables are SRAMs that no
reset clears, so software loads them before the first tile. The clock divider
runs through both resets and has no reset of its own, so in four-state
simulation ``clk_ctrl`` and ``ctrl_phase`` are unknown until the first core
reset ends, and the AXI4-Lite outputs until the stretched control reset has
acted, at most 8 cycles of ``clk`` after that release. It is set to phase 0 at the edge at which the top's own reset
registers release, two cycles after the synchroniser's output rises, so ``clk_ctrl`` rises at
the end of the first, third, fifth... cycle after that, and ``ctrl_phase`` is
low in the one stretched low phase that this may make.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Cycles
   * - west port to lane input register, beat 0
     - input register, pixel assembly, lane station, lane input
     - 4
   * - west port to lane input register, beat 1
     - input register, lane station, lane input
     - 3
   * - lane output register to combine adder register
     - channel station, combine input, transport, adder
     - 4
   * - top sequencer to lane and combine ``seq_`` and ``cfg_`` registers
     - two stations
     - 2, equal for every partition

Partition port budgets
----------------------

Every partition port crosses one cycle between a top station and a partition
register. The partition keeps 356 ps of it (setup uncertainty included) and
gives 533 ps to the top, both counted from the mean clock arrival at the
copy's registers (derived in :doc:`clocking`, section I/O timing reference).
In the shift mode the scan ports take 6,000 ps outside and 4,000 ps inside,
and every other port keeps its 533 ps outside. The budgets apply at every
corner and to every copy of the lane in its own position.

The tables give what each side needs from its budget and the margin left, in
ps, for the layouts of commit eaaabd1 (run 011). A need is the budget less
its margin. The outside figures come from flat timing, each the worst of the
four lane positions (:doc:`timing_flat`, section Port budgets in place). The
inside figures come from each partition timed alone under its own
constraints. Setup is worst at SS for every row. Hold is the worst of SS, TT
and FF, and is at FF unless the row names SS. A port is an input unless it is
marked (out). In the shift mode the ports other than scan read the same
outside figures as in the functional mode, and ``scan_en`` is held at 0 in
the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside need
     - Outside margin
     - Inside need
     - Inside margin
     - Hold margin outside
     - Hold margin inside
   * - ``wt_data``, ``wt_addr``, ``wt_valid``
     - func
     - 592.4 (lane 0)
     - -59.4
     - 295.6
     - 60.3
     - 14.1 (lane 3)
     - 20.0
   * - ``cfg_shift``
     - func
     - 569.1 (lane 0)
     - -36.1
     - 306.4
     - 49.5
     - 9.4 (lane 0)
     - 14.9
   * - ``seq_start``, ``seq_first``, ``seq_drain``, ``seq_set``, ``seq_norm``
     - func
     - 341.6 (lane 3)
     - 191.4
     - 349.3
     - 6.6
     - 20.7 (lane 2)
     - 27.8
   * - ``seq_headroom0``, ``seq_headroom1`` (out)
     - func
     - 299.4 (lane 3)
     - 233.6
     - 276.6
     - 79.3
     - -10.6 (lane 1, SS)
     - 77.4
   * - ``in_*``
     - func
     - 402.6 (lane 0)
     - 130.4
     - 295.0
     - 60.9
     - 15.7 (lane 2)
     - 22.1
   * - ``out_*`` (out)
     - func
     - 383.7 (lane 3)
     - 149.3
     - 205.6
     - 150.3
     - 22.4 (lane 2)
     - 43.2
   * - ``rst_n``
     - func
     - 333.8 (lane 0)
     - 199.2
     - 343.0
     - 12.9
     - 19.0 (lane 2)
     - 28.4
   * - ``scan_in``
     - func
     - 589.9 (lane 3)
     - -56.9
     - 301.7
     - 54.2
     - 1.5 (lane 0)
     - 14.5
   * - ``scan_out`` (out)
     - func
     - 563.7 (lane 3)
     - -30.7
     - 259.2
     - 96.7
     - 37.2 (lane 0)
     - 45.5
   * - ``scan_in``
     - shift
     - 4,500.2 (lane 3)
     - 1,499.8
     - 301.7
     - 3,698.3
     - 0.6 (lane 0)
     - 14.5
   * - ``scan_out`` (out)
     - shift
     - 4,470.4 (lane 3)
     - 1,529.6
     - 259.2
     - 3,740.8
     - 35.8 (lane 0)
     - 45.5
   * - ``scan_en``
     - shift
     - 6,442.8 (lane 2)
     - -442.8
     - 1,125.2
     - 2,874.8
     - 204.5 (lane 1)
     - 42.3

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside need
     - Outside margin
     - Inside need
     - Inside margin
     - Hold margin outside
     - Hold margin inside
   * - ``in0_*`` to ``in3_*``, ``in_elem``, ``in_first``
     - func
     - 384.7
     - 148.3
     - 324.0
     - 31.9
     - 28.9
     - 17.6
   * - ``seq_start``, ``seq_gain``, ``seq_norm``, ``seq_drain``
     - func
     - 507.5
     - 25.5
     - 330.0
     - 25.9
     - 61.2
     - 21.1
   * - ``seq_ready`` (out)
     - func
     - 396.4
     - 136.6
     - 304.1
     - 51.8
     - 149.1
     - 90.0
   * - ``out_ready``
     - func
     - 195.5
     - 337.5
     - 264.3
     - 91.6
     - 56.4
     - 26.1
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_last``, ``out_exp`` (out)
     - func
     - 283.8
     - 249.2
     - 245.7
     - 110.2
     - 34.5
     - 34.8
   * - ``rst_n``
     - func
     - 200.4
     - 332.6
     - 339.2
     - 16.7
     - 48.0
     - 23.2
   * - ``scan_in``
     - func
     - 308.4
     - 224.6
     - 248.3
     - 107.6
     - 44.6
     - 15.8
   * - ``scan_out`` (out)
     - func
     - 393.8
     - 139.2
     - 245.9
     - 110.0
     - 72.2
     - 50.4
   * - ``scan_in``
     - shift
     - 4,218.7
     - 1,781.3
     - 248.3
     - 3,751.7
     - 43.7
     - 15.8
   * - ``scan_out`` (out)
     - shift
     - 4,300.5
     - 1,699.5
     - 245.9
     - 3,754.1
     - 70.7
     - 50.4
   * - ``scan_en``
     - shift
     - 4,397.4
     - 1,602.6
     - 861.2
     - 3,138.8
     - 120.5
     - 43.4

Six lane figures miss, all on the outside. Setup misses on ``wt_data``,
``wt_addr`` and ``cfg_shift`` at lane 0 (18 ports, up to 59.4 ps), on
``scan_in`` and ``scan_out`` in the functional mode at lanes 2 and 3 (9
ports, up to 56.9 ps) and on ``scan_en`` in the shift mode at lane 2
(442.8 ps). Hold misses at SS on ``seq_headroom0`` and ``seq_headroom1`` at
lane 1 (3 ports, up to 10.6 ps). Every path through these ports meets setup
and hold as a whole. The tightest inside figure is the lane's ``seq_start``,
with 6.6 ps to spare, and the combine meets every budget on both sides.

Those misses came from the top's layout, which timed each partition by its
routed view and so could use time that a partition left over. The top is now
laid out against budget views, which put every port at the edge of its
budget (:doc:`clocking`, section I/O timing reference). On the final layout
of run 012, and on that of run 014 (the top at commit 06c2769), every port of
every copy meets its budget on both sides, at SS, TT and FF in both modes.
The tables give the worst margin of each copy over all six runs of flat
timing, in ps, first for run 012 and then for run 014.

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup outside
     - Setup inside
     - Hold outside
     - Hold inside
   * - ``u_lane0``
     - 65.4 (``wt_data``, SS)
     - 7.3 (``rst_n``, SS)
     - 11.4 (``seq_headroom0``, FF)
     - 11.0 (``cfg_shift``, FF)
   * - ``u_lane1``
     - 118.4 (``wt_data``, SS)
     - 18.7 (``rst_n``, SS)
     - 16.7 (``seq_headroom1``, FF)
     - 11.4 (``cfg_shift``, FF)
   * - ``u_lane2``
     - 119.3 (``scan_out``, SS)
     - 16.0 (``rst_n``, SS)
     - 7.0 (``seq_headroom1``, SS)
     - 9.6 (``cfg_shift``, FF)
   * - ``u_lane3``
     - 60.8 (``scan_in``, SS)
     - 19.3 (``rst_n``, SS)
     - 32.1 (``seq_headroom0``, FF)
     - 11.5 (``cfg_shift``, FF)
   * - ``u_combine``
     - 173.4 (``in3_spec``, SS)
     - 25.6 (``rst_n``, SS)
     - 41.5 (``out_exp``, FF)
     - 12.2 (``out_first``, FF)

.. list-table:: Run 014
   :header-rows: 1

   * - Copy
     - Setup outside
     - Setup inside
     - Hold outside
     - Hold inside
   * - ``u_lane0``
     - 72.5 (``wt_data``, SS)
     - 6.9 (``rst_n``, SS)
     - 28.2 (``scan_out``, FF)
     - 11.8 (``cfg_shift``, FF)
   * - ``u_lane1``
     - 84.0 (``wt_valid``, SS)
     - 19.6 (``rst_n``, SS)
     - 25.6 (``scan_in``, FF)
     - 11.9 (``cfg_shift``, FF)
   * - ``u_lane2``
     - 96.5 (``scan_out``, SS)
     - 19.8 (``rst_n``, SS)
     - 21.8 (``seq_headroom1``, FF)
     - 11.9 (``cfg_shift``, FF)
   * - ``u_lane3``
     - 67.6 (``scan_in``, SS)
     - 20.2 (``rst_n``, SS)
     - 37.5 (``wt_data``, FF)
     - 12.0 (``cfg_shift``, FF)
   * - ``u_combine``
     - 125.5 (``seq_ready``, SS)
     - 26.1 (``rst_n``, SS)
     - 37.4 (``in_first``, FF)
     - 13.0 (``out_data``, FF)

Precision and size
------------------

TW_BITS sets the width of the twiddles, rotation sines and weights, and is the
parameter that moves size most. Throughput does not depend on it.
