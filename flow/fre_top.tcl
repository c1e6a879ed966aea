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
# combine is 11.88 um east of the column. Its west pins on M6 need its y on
# the M6 track pitch of 0.064 um as well, so it sits on a multiple of 8.64 um,
# its centre 3.8 um below the column's.
set macro_rows {}
set macro_columns {}
set macro_places {
  {^u_lane0$      13.824  10.8   R0}
  {^u_lane1$      13.824 146.88  R0}
  {^u_lane2$      13.824 282.96  R0}
  {^u_lane3$      13.824 419.04  R0}
  {^u_combine$   325.728 155.52  R0}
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
# M8 and M9 carry no signals. Sign-off reads 0.4 ohm a square on them, and
# with straps of 1.6 um the drop from the feed points to the lanes' pins came
# to 2.8% (run 010). They are now as wide as the kit allows (2 um), and M8
# has one strap of each net every 10.8 um.
set grid_pin_layer M9
set grid_straps {
  {M7 0.544 0.544 10.8 2.16}
  {M8 2.0 3.4 10.8 4.32}
  {M9 2.0 1.6 21.6 4.32}
}
# The channel between the lanes and the combine, which holds the clock spine,
# has only the M7 pair at 315.4 um over its rows, which end at 324.6 um; the
# cells at the far end of those rails (the combine's input registers, the
# spine's buffers) dropped 11 mV (run 010). A pair of its own lies near the
# rows' east end.
set extra_straps {
  {M7 0.544 0.544 322.56}
}
set grid_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
set macro_grid_cells {fre_lane fre_combine}
set macro_grid_connects {{M6 M7 0.078}}

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# global placement

# The top's own cells take about 4% of the free rows; the density keeps them
# near the partition pins that they serve. At 0.55 the cells at the east end
# of the channel above lane 2 left the router 1,264 violations there, so
# they are spread a little wider.
set place_density 0.45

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

# clock tree

# The tree builder clocks the top's own registers. The partitions' clock pins
# hang on a spine of our own down the lanes-combine channel at the clock
# pin's x, with a rib driver at the channel end of each rib, half a channel
# above its lane's clock pin, and the combine's driver in line with its pin.
# The split points lie midway between the ribs they feed, so the four lanes
# see the same wire and the same stages.
# Sink clusters of the tree stay within this span, since a leaf net across a
# channel junction detours round the partitions. One leaf whose registers
# stood in two channels came 85 ps late at FF on the global routes.
set clock_cluster_diameter 60

# The control clock's divider, and the inputs of the clock mux behind it:
# the functional one from the divider, and the test one, which carries the
# port clock to the control registers while the chains shift.
set control_divider_pin {u_clock_reset.divider$_DFF_P_/CLK}
set control_functional_pin u_clock_reset.u_ctrl_clock_mux.u_select/A1
set control_test_pin u_clock_reset.u_ctrl_clock_mux.u_select/B1

set partition_clock_pin clk
set spine_buffer BUFx16f_ASAP7_75t_SL
set spine_root_drop 4.0
set rib_rise 5.94

# Each partition's clock pin must see the clock its latency ahead of the
# top's mean register arrival. Pads go in front of a rib driver for the
# coarse part, and the driver takes the size of these that comes closest.
set spine_tolerance 3.0
# A gate's registers may come this far after their clock's mean, in ps, at SS
# on the trial global route (top_cts.tcl, gated branches).
set gate_tolerance 8.0
set rib_drivers {}
foreach size {BUFx4f_ASAP7_75t BUFx5_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12_ASAP7_75t \
                BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t} {
  foreach vt {SL L R} {
    lappend rib_drivers ${size}_$vt
  }
}

# The divider's data loads go onto a small buffer of their own, and so do
# chains of delay for the hold ends that repair leaves.
set hold_chain_buffer BUFx2_ASAP7_75t_R

# routing

set route_top_layer M7

# The channels carry the partitions' pins to the east column, and where the
# channel above lane 2 meets the lanes-combine channel the horizontal layers
# overflowed by one or two tracks on 55 gcell edges with the partitions'
# adjustments. The detailed router had room to spare there, so the top holds
# back less of M2, M4 and M6.
set layer_adjustments {M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.0 M7 0.1}
