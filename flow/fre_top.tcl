# Top settings by stage

# The top routes signals up to M7; M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M2-M7

# floorplan

# 7784 sites by 2076 rows: west strip, the lane column, the lanes-combine
# channel, the combine and the east strip across; south strip, four lanes with
# three channels and the north strip up, at 1.33:1. The outline of RTL freeze
# was one site wider (420.39 um, 235,637.003 um2), just over the die-area goal
# of 235,637 um2, so the east strip gives up that site.
set die_width 420.336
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
# ports whose registers are no port registers: the clock, the resets, which
# are synchronised, and the test controls that the functional mode holds
set non_data_ports {clk core_rst_n ctrl_rst_n scan_en test_mode}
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

# The top's grid lies on M7 to M9 over the rails of its own rows, and the
# parent feeds the M9 straps at the specification's lattice of feed points.
# M7 straps land on the partitions' M6 straps, every 10.8 um over the top's
# rows and every 5.4 um over the partitions, where the top has few signals.
# M8 and M9 carry no signals and are as wide as the kit allows (2 um), M8 at
# its least spacing for that width. The cut pitches keep the V6 and V8 arrays
# of pdngen at the deck's spacing. Sign-off reads 0.4 ohm a square on M7 to
# M9; with M7 every 10.8 um, M8 every 10.8 um and M9 every 21.6 um the
# partitions' pins dropped 12.6 mV on VSS against the top's 10.5 mV, and with
# this grid the flow's drop analysis reads 6.8 mV there (run 011).
set grid_pin_layer M9
set grid_straps {
  {M7 0.544 0.544 10.8 2.16}
  {M8 2.0 1.0 6.0 4.32}
  {M9 2.0 1.6 10.8 4.32}
}
# Single pairs where rows end far from the regular ones: in the west strip,
# where the regular pair's VDD strap at 13.8 um falls on the lanes and gives
# way to their grid, so that the input stage's registers and clock buffers at
# x 8 to 12.7 um hung on the rails from the VDD strap at 3.0 um (sign-off read
# 10.6 mV there in run 011); in the channel between the lanes and the
# combine, which holds the clock spine, near the rows' east end; and at the
# die's east edge, where the output stage's port buffers and registers dropped
# 9.1 mV on VSS 6 um from the last pair.
set extra_straps {
  {M7 0.544 0.544 9.72}
  {M7 0.544 0.544 322.56}
  {M7 0.544 0.544 418.32}
}
set grid_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
set macro_grid_cells {fre_lane fre_combine}
# The partitions' own M7 straps replace the regular ones over them, and a
# halo would cut the regular straps short of the first row beside them.
set macro_grid_halo 0
set macro_grid_straps {
  {M7 0.544 0.544 5.4 4.536}
}
set macro_grid_connects {{M6 M7 0.078} {M7 M8}}

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# drop analysis
# The flow's own check of the grid at the typical corner's supply. Feed
# points are squares as wide as an M9 strap, and M8 and M9 take M7's sheet
# resistance, which is the kit's only figure above M6.
set ir_supply 0.7
set ir_source_size 2.0
set ir_upper_layers {M8 M9}

# clock gates beside their enable's ports (flow/port_gates.tcl)
# The set gates stand one to a row from this point up, at the mouth of the
# channel between lanes 1 and 2, next to the input stream's pins.
set port_gates {^u_tile_params\.g_set\[\d\]\.g_lane\[\d\]\.u_set_gate\.u_icg$}
set port_gate_count 8
set port_gate_origin {9.0 272.5}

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

# The control clock's divider taps the tree some 300 ps early. On a chain it
# was the earliest register of the shift mode by that much (156.6 ps at SS,
# the next at 462.6 ps) and its successor needed a chain of hold buffers.
# It stays a plain flop, since the shift mode bypasses the clock it makes.
set scan_excluded [list {u_clock_reset.divider$_DFF_P_}]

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
# The spine's buffers drive long wires to single loads, where a smaller input
# loads the wire's end less: BUFx12f brought the lanes' clock pins 4 ps
# earlier at SS than BUFx16f on the trial global route (run 019).
set spine_buffer BUFx12f_ASAP7_75t_SL
set spine_root_drop 4.0
set rib_rise 5.94

# Each partition's clock pin must see the clock its latency ahead of the
# top's mean register arrival. Pads go in front of a rib driver for the
# coarse part, and the driver takes the size of these that comes closest.
set spine_tolerance 3.0
# The top's registers lead the partitions' by about this much at SS, in ps,
# by whole root pads of about root_pad_step and a last one of one of the
# sizes below (top_cts.tcl, balance at SS). The lead counts from each
# partition's clock-port latency at its design slew (mk/backend.mk). The
# lanes' pins see some 40 ps at SS against their design slew of 110 ps, so
# their registers come some 7 ps before that latency, and the top leads their
# real mean by some 16 ps, as it did in run 018 (flat timing, run 019: the
# top's registers at 481.9 ps, the lanes' at 485.9 to 494.2 ps).
set root_lead 23.0
set root_pad_step 15.5
set root_last_pads {}
foreach size {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t} {
  foreach vt {SL L R} {
    lappend root_last_pads ${size}_$vt
  }
}
# Hold repair after the tree and on the global routes keeps this margin at
# the top, in ps, against the partitions' 15 ps (flow/backend.tcl); the
# routed stages repair what is left with their own margins.
set hold_margin 12
# A gate's registers may come this far after their clock's mean, in ps, at SS
# on the trial global route (top_cts.tcl, gated branches).
set gate_tolerance 8.0
# setup slack in ps that a gate's enable keeps when the gate moves earlier
set gate_enable_margin 30.0
# A lane's rib repeater stands this share of the way from the spine to the
# lane's clock pin. Nearer the pin its edge is sharper and the pin later:
# at 0.5 lane 2's pin read 34 ps of slew at SS and came 3 ps later than at
# 0.4 with 43 ps, on the trial global route (run 019).
set rib_reach 0.45
set rib_repeater BUFx12f_ASAP7_75t_SL
# A rib driver keeps the slew at its partition's clock pin within this share
# of the design slew at each corner, on the trial global route. Flat timing
# read the lanes' pins 12 to 24% slower than that route's estimate in run 018.
set rib_slew_share 0.8
# Sizes that a rib driver may take. The combine's driver alone reaches its
# pin; the smaller ones break its design slew (BUFx4f gave 42.3 ps against
# 35 ps in flat timing, run 017g).
set rib_drivers {}
foreach size {BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t} {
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
