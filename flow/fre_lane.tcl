# Lane settings by stage

# floorplan

# 5556 sites by 460 rows: the macro row (84 um) over a logic band of 40 um, for
# 52% utilization with the tree and repair in
set die_width 300.024
set die_height 124.2

# A mirrored pair shares one channel for its 534 M4 pins, their hold buffers and
# the routes down to the logic band (or up to M5/M6 over the macros).
set macro_channel 14.04

# Back to back macros keep a gap for the power straps' vias only, and no rows.
set macro_gap 2.16

# rows kept this far off a macro edge
set macro_halo 1.08

# One row along the north edge, in data-flow order from the west: tile set 0,
# tile set 1, the corner-turn banks, the weight table. Each pair is MY then R0,
# so its pins face the channel between them. The weight table is turned MY too,
# so its pins face the rotator in the strip east of it.
set macro_rows {
  {north 0.0 {
    {u_tile_banks.g_bank\[0\]\.} MY
    {u_tile_banks.g_bank\[1\]\.} R0
    {u_tile_banks.g_bank\[2\]\.} MY
    {u_tile_banks.g_bank\[3\]\.} R0
    {u_tile_banks.g_bank\[4\]\.} MY
    {u_tile_banks.g_bank\[5\]\.} R0
    {u_tile_banks.g_bank\[6\]\.} MY
    {u_tile_banks.g_bank\[7\]\.} R0
    {u_corner_turn.g_bank\[0\]\.} MY
    {u_corner_turn.g_bank\[1\]\.} R0
    {u_rotator.u_weight_table\.} MY
  }}
}
set macro_columns {}
set macro_places {}

# Pins by edge, as {edge from to ports} in um along the edge. West and east pins
# stay in the logic band under the macro row. The weight and configuration pins
# sit over the east end, where the weight table and the rotator are; the
# sequence pins over the middle, beside the clock.
set clock_port clk
set clock_x 150.012
set pin_regions {
  {left   2  38 {in_* rst_n}}
  {right  2  38 {out_*}}
  {top  110 145 {seq_start seq_first seq_drain seq_set seq_norm*}}
  {top   60 100 {seq_headroom*}}
  {top  155 239 {cfg_shift*}}
  {top  240 299.5 {wt_*}}
  {bottom 2 298 {scan_en test_mode}}
}

# Eight tracks of M4 or M5 between pins leave the router of the top room to
# reach each one.
set pin_pitch 0.384
set pin_layers_horizontal M4
set pin_layer_vertical M5

# global placement

# cells over the free rows, channels excluded
set place_density 0.55

# power grid

# Straps as {layer width spacing pitch offset}. Rows beside a macro begin past
# its halo and are fed from one side only, up to one M5 pitch from the first
# via column; at 5.4 um the clock buffers there dropped 3.8 mV against the
# lane's 0.5% share (3.5 mV), so M5 runs at 2.7 um, six pairs over each
# macro's M4 rails. The M6 straps are the lane's supply pins, which the top
# joins from M7.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 2.7 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_grid_cells {fakeram_.*}
set macro_grid_connects {{M4 M5}}

# placement

# repair aims this far past the clock, for the tree and wires still to come
set setup_margin 20
