# Combine settings by stage

# floorplan

# 1489 sites by 872 rows: two accumulator columns, their channel, the channel of
# the corner-turn banks and their column, with the height from 54% utilization
set die_width 80.406
set die_height 235.44

# one shared channel for the 534 pins of each accumulator pair
set macro_channel 14.04

# macros stacked in a column, and back to back
set macro_gap 2.16

# rows kept this far off a macro edge
set macro_halo 1.08

# The accumulator banks stand at the north-west corner as two mirrored pairs,
# set 0 below set 1: even bins in the west column (MY), odd bins in the east
# column (R0), facing each other across one channel. The corner-turn banks
# stack against the north-east corner in R0 and face west into a 16.2 um
# channel, where the inverse transform reads and writes them.
set macro_rows {}
set macro_places {}
set macro_columns {
  {0.0 14.04 {
    {u_accumulate.g_bank\[2\]\.} MY
    {u_accumulate.g_bank\[0\]\.} MY
  }}
  {30.78 0 {
    {u_accumulate.g_bank\[3\]\.} R0
    {u_accumulate.g_bank\[1\]\.} R0
  }}
  {east 16.2 {
    {u_inverse.g_turn\[1\]\.} R0
    {u_inverse.g_turn\[0\]\.} R0
  }}
}

# Pins by edge, as {edge from to ports} in um along the edge. The lanes' buses
# come in on the west edge of the band under the accumulator column, on M4 and
# M6 in turn, since M4 alone has room for 170 of the 181 pins there. The
# output leaves on the east edge of the band.
set clock_port clk
set clock_x 40.203
set pin_regions {
  {left   2  63 {in* rst_n}}
  {right  2  63 {out_*}}
  {top   10  70 {seq_*}}
  {bottom 2  78 {scan_en test_mode}}
}
set pin_pitch 0.384
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5

# power grid

# Straps as {layer width spacing pitch offset}. M5 keeps the 5.4 um pitch that
# the lane started with, three pairs over each macro's M4 rails, since the
# combine's rows beside its macros hold no large clock buffers and its drop
# stayed at 0.29%. The M6 straps are the supply pins.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_grid_cells {fakeram_.*}
set macro_grid_connects {{M4 M5}}

# global placement

# cells over the free rows, channels excluded
set place_density 0.55

# placement

# repair aims this far past the clock, for the tree and wires still to come
set setup_margin 20
