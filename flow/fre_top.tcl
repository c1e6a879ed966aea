# Top settings by stage

# The top routes signals up to M7; M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M2-M7

# floorplan

# 7785 sites by 2076 rows: west strip, the lane column, the lanes-combine
# channel, the combine and the east strip across; south strip, four lanes with
# three channels and the north strip up, at 1.33:1
set die_width 420.39
set die_height 560.52

# rows kept this far off a partition edge
set macro_halo 1.08
set macro_gap 0
set macro_channel 0

# Partitions sit on multiples of 0.432 um in x and 2.16 um in y, where the
# sites, the rows and the M2 to M5 tracks of the top and of the partition all
# coincide, so one abstract of the lane serves every position. The lanes stand
# in one column at a pitch of 136.08 um, which leaves 11.88 um channels; the
# combine is 11.88 um east of the column, its centre 0.5 um off the column's.
set macro_rows {}
set macro_columns {}
set macro_places {
  {^u_lane0$      13.824  10.8   R0}
  {^u_lane1$      13.824 146.88  R0}
  {^u_lane2$      13.824 282.96  R0}
  {^u_lane3$      13.824 419.04  R0}
  {^u_combine$   325.728 159.84  R0}
}

# Pins by edge, on M6 west and east and on M7 north and south. The input stream
# is centred on the die height, the output level with the combine's band, the
# AXI4-Lite over the east column north of the combine, scan under the lanes.
set clock_port clk
set clock_x 319.788
set pin_regions {
  {left   250 310 {s_axis_*}}
  {right  165 215 {m_axis_*}}
  {top    330 415 {s_axil_* core_rst_n ctrl_rst_n ctrl_phase}}
  {bottom  14 300 {scan_en test_mode}}
}
set pin_pitch 0.384
set pin_layers_horizontal M6
set pin_layer_vertical M7

# power grid

# The top's grid lies on M7 to M9 over the rails of its own rows. M7 straps land
# on every M6 strap of the partitions at a pitch of 10.8 um, inside the 20 um
# that the partitions' drop allows, and the parent feeds the M9 straps. The cut
# pitches keep the V6 and V8 arrays of pdngen at the deck's spacing.
set grid_pin_layer M9
set grid_straps {
  {M7 0.544 0.544 10.8 2.16}
  {M8 1.6 1.6 21.6 4.32}
  {M9 1.6 1.6 21.6 4.32}
}
set grid_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
set macro_grid_cells {fre_lane fre_combine}
set macro_grid_connects {{M6 M7 0.078}}

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# global placement

# The top's own cells take about 4% of the free rows; the density keeps them
# near the partition pins that they serve.
set place_density 0.55

# placement

# repair aims this far past the clock, for the tree and wires still to come
set setup_margin 20

# Under the layout constraints scan_en cannot reach the partitions within the
# core cycle, so repair closes the other ends regardless. At the normal
# effort the stream handshake (s_axis_tvalid to s_axis_tready) stayed 27 ps
# short.
set repair_effort high
set repair_reachable_ends 1

# scan

# first stages of the synchronizers
set scan_not_last {\.stage1\$}
