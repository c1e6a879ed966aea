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
