Antwren-FRE interface
=====================

All ports of ``fre_top`` are synchronous to ``clk``. The AXI4-Lite ports are
sampled and driven on ``clk_ctrl``, the internal divide-by-two of ``clk``,
whose rising edges are marked by ``ctrl_phase``. Every other port is on
``clk_core``. Widths and sides are fixed; the scan chain counts come from
``fre_pkg`` (LANE_SCAN_CHAINS, COMBINE_SCAN_CHAINS, TOP_SCAN_CHAINS).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - one beat: 16 counts, element ``i`` of the beat in bits ``8i+7:8i``
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - west
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a tile (all repeats)
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - first beat of a tile
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - four pixels, pixel ``x = 4i + m`` in bits ``16m+15:16m``
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - east
     - AXI4-Stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - beat 255 of a tile
   * - ``m_axis_tuser``
     - out
     - 8
     - east
     - bit 0 on beat 0 of a tile; bits 7:1 the tile exponent EXP
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 888.9 ps
   * - ``core_rst_n``, ``ctrl_rst_n``
     - in
     - 1
     - north
     - resets, active low, synchronised inside
   * - ``ctrl_phase``
     - out
     - 1
     - north
     - high in the ``clk`` cycle that ends with a rising ``clk_ctrl`` edge
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - north
     - byte address; bits 1:0 are ignored
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - north
     - data
   * - ``s_axil_wstrb``
     - in
     - 4
     - north
     - byte strobes, honoured by the read-write registers
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - north
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_*valid``, ``s_axil_*ready``
     - in/out
     - 1
     - north
     - AW, W, B, AR and R handshakes
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift (both 1 in the ``shift`` mode, both 0 in ``func``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - TOP_SCAN_CHAINS
     - south
     - lanes 0 to 3, then the combine, then the top's own chains

Every output of the top is driven by a flip-flop.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``in_data``
     - in
     - 64
     - west
     - eight counts of one pixel, lane element ``k`` in bits ``8k+7:8k``
   * - ``in_valid``
     - in
     - 1
     - west
     - a pixel this cycle; at most every second cycle
   * - ``in_first``
     - in
     - 1
     - west
     - pixel 0 of the tile's first repeat: restart the pixel count
   * - ``in_set``
     - in
     - 1
     - west
     - tile set that the pixel goes to
   * - ``in_fresh``
     - in
     - 1
     - west
     - first repeat: write ``c << gain`` without reading
   * - ``in_gain``
     - in
     - 3
     - west
     - the tile's GAIN
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, already synchronised
   * - ``clk``
     - in
     - 1
     - north
     - ``clk_core``
   * - ``seq_start``
     - in
     - 1
     - north
     - one-cycle start of a period or a drain
   * - ``seq_first``, ``seq_drain``
     - in
     - 1
     - north
     - no element-7 column pass in slot 0; drain only
   * - ``seq_set``
     - in
     - 1
     - north
     - tile set that the period transforms
   * - ``seq_norm``
     - in
     - 4
     - north
     - the tile's input shift NORM
   * - ``seq_headroom0``, ``seq_headroom1``
     - out
     - 4
     - north
     - headroom of the sums written to set 0 and set 1 this tile
   * - ``cfg_shift``
     - in
     - 128
     - north
     - shift vectors of the lane's elements, element ``k`` in bits
       ``16k+15:16k`` as ``{sy, sx}``; loaded at ``seq_start``
   * - ``wt_valid``, ``wt_addr``, ``wt_data``
     - in
     - 1, 8, 128
     - north
     - one weight-table word write
   * - ``out_spec``
     - out
     - 40
     - east
     - one bin ``{zi, zr}``, 20 bits each
   * - ``out_valid``, ``out_first``
     - out
     - 1
     - east
     - a bin this cycle; first bin of a column pass
   * - ``out_elem``, ``out_norm``
     - out
     - 3
     - east
     - element of the column pass; its column shift R
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, LANE_SCAN_CHAINS
     - south
     - scan

The lane's column pass never stalls: ``out_valid`` comes in runs of exactly
1024 cycles. A weight write during a column pass is a usage error, which the
top never makes.

Combine ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``in0_spec`` .. ``in3_spec``
     - in
     - 40
     - west
     - each lane's bin
   * - ``in0_valid`` .. ``in3_valid``
     - in
     - 1
     - west
     - each lane's valid; a lane without valid adds zero
   * - ``in0_norm`` .. ``in3_norm``
     - in
     - 3
     - west
     - each lane's column shift R
   * - ``in_first``, ``in_elem``
     - in
     - 1, 3
     - west
     - lane 0's ``out_first`` and ``out_elem``
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset
   * - ``clk``
     - in
     - 1
     - north
     - ``clk_core``
   * - ``seq_start``, ``seq_gain``, ``seq_norm``
     - in
     - 1, 3, 4
     - north
     - start of a period with the tile's GAIN and NORM (ignored for a drain)
   * - ``seq_drain``
     - in
     - 1
     - north
     - the start is a drain
   * - ``seq_ready``
     - out
     - 1
     - north
     - the accumulator set for the next tile is free
   * - ``out_data``
     - out
     - 64
     - east
     - four pixels
   * - ``out_valid``, ``out_first``, ``out_last``
     - out
     - 1
     - east
     - a beat; beat 0 and beat 255 of a tile
   * - ``out_exp``
     - out
     - 7
     - east
     - the tile exponent EXP
   * - ``out_ready``
     - in
     - 1
     - east
     - the combine may send in the cycle after one with ``out_ready`` high
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, COMBINE_SCAN_CHAINS
     - south
     - scan

Registers
---------

All registers are 32 bits on the AXI4-Lite slave, at byte offsets from its
base. Reserved bits read 0, and writes to them are ignored (WT_COMMIT, for
example, takes only ADDRESS and LANE). A write to ID, STATUS or TILES changes
nothing and returns OKAY. An address outside the table reads 0 and returns
SLVERR, and a write there changes nothing and returns SLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4652_4530
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE: take new tiles
   * - 0x008
     - PARAM
     - RW
     - 0
     - [2:0] GAIN, [10:8] REPEATS minus one
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] INPUT_ACTIVE, [2] PERIOD_ACTIVE, [3] OUTPUT_ACTIVE
   * - 0x010
     - DROPPED
     - RO, write clears
     - 0
     - [15:0] dropped tiles, stops at 0xFFFF
   * - 0x014
     - TILES
     - RO
     - 0
     - [15:0] tiles sent on m_axis, wraps
   * - 0x020 .. 0x02C
     - WT_DATA0 .. WT_DATA3
     - RW
     - 0
     - weight staging word, WT_DATA0 is bits 31:0
   * - 0x030
     - WT_COMMIT
     - WO, reads 0
     - --
     - [7:0] ADDRESS, [9:8] LANE: write the staging word to that lane's weight
       table
   * - 0x100 + 4e
     - SHIFT0 .. SHIFT31
     - RW
     - 0
     - element ``e``: [7:0] SX, [15:8] SY, signed, 1/16 pixel

Weight slots: word ``r`` of lane ``L``'s table holds, in bits ``16k+T-1:16k``,
the weight of element ``8L+k`` for radial bin ``r``, unsigned with two integer
bits (``w / 2^(T-2)``), where ``T`` is TW_BITS, 14 in this design: a weight of
1.0 is 0x1000. Bits 15:14 of a slot are stored and ignored.

BUSY is 1 from the first beat of a tile until the last beat of its output has
left m_axis, and while a period or drain runs. INPUT_ACTIVE is 1 from a tile's
first beat to its last beat on s_axis; PERIOD_ACTIVE while a period or a drain
runs; OUTPUT_ACTIVE from a tile's first output beat reaching the output buffer
until its last beat has left m_axis. TILES counts a tile when its last beat
leaves m_axis. The core-domain counters (DROPPED, TILES, STATUS) are reset by
``core_rst_n`` only.

STATUS, DROPPED and TILES are read from copies that the core loads in the
``clk`` cycle after each ``clk_ctrl`` edge. A read whose AR handshake is at
``clk`` edge A returns STATUS as it stands after edge A, TILES with every tile
whose last beat left m_axis at edge A-1 or before, and DROPPED with every drop
whose deciding beat was taken at edge A-2 or before. An event at the ports is
therefore seen by every read whose AR handshake comes two or more ``clk``
cycles after it, and by none whose handshake comes before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite read and write of one register taken in the same cycle
     - the read returns the value before the write
   * - write with some strobes low
     - only the bytes whose strobe is high change; WT_COMMIT and DROPPED act
       on any write
   * - WT_COMMIT while BUSY
     - nothing is written, response SLVERR
   * - WT_COMMIT while idle
     - the word is written before BUSY can rise again, response OKAY
   * - GAIN, REPEATS or a shift vector written during a tile
     - the tile keeps the values captured at its first beat; the new values
       apply from the next tile's first beat
   * - ENABLE cleared during a tile
     - the tile is received, transformed and sent; no first beat is taken
       after that
   * - both tile sets taken
     - ``s_axis_tready`` is low until the older set is freed
   * - output backpressure of any length
     - no data is lost; pass 2 of the inverse transform waits, then the
       sequencer holds the next start while the combine is not ready, and then
       ``s_axis_tready`` falls when both sets are taken
   * - a beat with TUSER[0] during a tile
     - the tile is dropped and counted, the beat starts a new tile in the same
       set
   * - DROPPED written while a drop is counted
     - the write wins; the drop is lost

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports during reset
   * - ``core_rst_n``
     - 8 ``clk`` cycles
     - everything, the control domain included
     - ``s_axis_tready`` and ``m_axis_tvalid`` low from the fourth cycle,
       AXI4-Lite valids and readies from the eighth; the AXI4-Lite readies
       rise within 16 cycles of the release; ``s_axis_tready`` stays low after
       the reset until CTRL.ENABLE is set
   * - ``ctrl_rst_n``
     - 8 ``clk`` cycles
     - the AXI4-Lite slave and the registers
     - all AXI4-Lite valids and readies low from the eighth cycle until at
       most 8 cycles after release; the streams go on
   * - both at once
     - 8 ``clk`` cycles
     - as ``core_rst_n``
     - as ``core_rst_n``

Cycles of a reset are counted in ``clk``: cycle 1 is the cycle after the first
rising edge that samples the reset low, and a release is counted the same way
from the first rising edge that samples it high. The minimum length of 8
cycles is 8 rising edges that sample the reset low.

The first access may start in the first cycle after the ports' readies rise.
