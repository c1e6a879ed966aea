# Clock tree of the top: its registers by the tree builder, the partitions
# on a spine of our own, repair at both corners

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]

load_corners

# port buffers
# Repair during placement can leave an input port wired straight to logic.
# Such a port gets a buffer back at its pin, kept from later repairs.
set clock_net [[[block] findBTerm $clock_port] getNet]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  # A lone buffer behind the port serves as its port buffer and is kept too:
  # timing repair at the clock stage removed such a repair buffer behind
  # ctrl_rst_n in run 011, and left the port wired straight to its
  # synchroniser.
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
    puts "port [$bterm getName]: buffer [[[lindex $loads 0] getInst] getName] kept"
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell $restored_port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer -net_name [$net getName]_buffered]
  set_dont_touch $buffer
  puts "port [$bterm getName]: buffer [get_full_name $buffer]"
}

# partition clock pins off the net
# The tree builder would put the partitions on a macro tree of their own, so
# they wait for the spine.
set partitions [macros]
foreach inst $partitions {
  [$inst findITerm $partition_clock_pin] disconnect
}

# divider outputs
# A register that divides the clock taps the tree early, so the data loads on
# its way to the generated clock need hold delay, and repair puts none on a
# net that also feeds the clock. Those loads go onto a buffer of their own.
# The cells on the way take SLVT like the tree's buffers, since with RVT ones
# the control registers came level at SS and 33 ps early at FF.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set clock_path [lmap pin [get_fanin -to $source -flat] {get_full_name $pin}]
    foreach name $clock_path {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set driver [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]
      set loads {}
      foreach load [$net getITerms] {
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[$load isInputSignal] && [get_full_name [get_pins $load_name]] ni $clock_path} {
          lappend loads [get_pins $load_name]
        }
      }
      set master [[$driver getMaster] getName]
      if {[regsub {_(R|L)$} $master _SL faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
        replace_cell [$driver getName] $faster
      }
      if {[llength $loads]} {
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $hold_chain_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
          -buffer_name clock_path_data -net_name [$net getName]_data
        puts "[$driver getName]: [llength $loads] data loads off the way to [get_name $clock]"
      }
    }
  }
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts_tree.txt

set roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "the register tree has [llength $roots] roots on $clock_port"
}
set tree_root [lindex $roots 0]

# spine
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net must not share its name with an instance: sign-off's timing then
# leaves its parasitics out, and the spine came 150 ps early there.
proc drive_net {inst name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Ribs: each lane's driver stands on the spine half a channel above the
# lane's clock pin, and a repeater stands in that channel part of the way to
# the pin, which lies on the lane's north edge halfway across. The combine's
# driver stands as far above its own pin, which faces the spine. The rib runs
# 156 um along a channel on M6, some 2.5 kohm: driven from the spine alone,
# its end brought the lane's pin a slow edge that varied with the channel's
# other wires (in run 018, 83.6 to 104.8 ps at TT from lane to lane). A driver
# moved along the channel instead put that wire on the spine's half nets,
# whose ends then came 30 to 50 ps later at SS on the trial global route.
set lanes {}
foreach inst $partitions {
  lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
  if {[[$inst getMaster] getName] eq "fre_lane"} {
    lappend lanes [list $inst [microns $y] [microns $x]]
  } else {
    set combine $inst
    set combine_pin [list [microns $x] [microns $y]]
  }
}
set lanes [lsort -real -index 1 $lanes]
if {[llength $lanes] != 4 || ![info exists combine]} {
  error "the spine expects four lanes and the combine"
}
set rib_y [lmap lane $lanes {expr {[lindex $lane 1] + $rib_rise}}]
set south_y [expr {([lindex $rib_y 0] + [lindex $rib_y 1]) / 2}]
set north_y [expr {([lindex $rib_y 2] + [lindex $rib_y 3]) / 2}]
set middle_y [expr {($south_y + $north_y) / 2}]

set spine_root [place_buffer clock_spine_root $spine_buffer $clock_x [expr {$die_height - $spine_root_drop}]]
[$spine_root findITerm A] connect $clock_net
set root_net [drive_net $spine_root clknet_spine_root]

set middle [place_buffer clock_spine_middle $spine_buffer $clock_x $middle_y]
[$middle findITerm A] connect $root_net
set middle_net [drive_net $middle clknet_spine_middle]

set halves {}
foreach half {south north} y [list $south_y $north_y] {
  set inst [place_buffer clock_spine_$half $spine_buffer $clock_x $y]
  [$inst findITerm A] connect $middle_net
  lappend halves [drive_net $inst clknet_spine_$half]
}

set drivers {}
foreach lane $lanes y $rib_y half [list 0 0 1 1] {
  set inst [lindex $lane 0]
  set driver [place_buffer clock_rib_[$inst getName] $spine_buffer $clock_x $y]
  [$driver findITerm A] connect [lindex $halves $half]
  set x [expr {$clock_x + $rib_reach * ([lindex $lane 2] - $clock_x)}]
  set repeater [place_buffer clock_rib_[$inst getName]_repeater $rib_repeater $x $y]
  [$repeater findITerm A] connect [drive_net $driver clknet_rib_[$inst getName]]
  [$inst findITerm $partition_clock_pin] connect [drive_net $repeater clknet_rib_[$inst getName]_pin]
  dict set drivers $inst $driver
}
set driver [place_buffer clock_rib_[$combine getName] $spine_buffer $clock_x [expr {[lindex $combine_pin 1] + $rib_rise}]]
[$driver findITerm A] connect $middle_net
[$combine findITerm $partition_clock_pin] connect [drive_net $driver clknet_rib_[$combine getName]]
dict set drivers $combine $driver

# spacing of the spine
# The spine's delay is the partitions' clock, and the balance below is struck
# on wires without their neighbours. In run 014a the spine's middle net took
# 64.0 fF on its 272 um of M7, against 50.3 fF in run 012 on the same track,
# from the wires beside it, and the lanes' registers came 20 to 26 ps after
# the top's at SS and FF (flat skew across the hierarchy 112.0 ps at FF). The
# spine and rib nets keep twice the layers' spacing. A rule of double width
# as well brought the lanes' clock pins 21 ps earlier on the trial global
# route, but the router keeps wide wires at the least width on this kit, and
# dropped the spacing with it (run 017e).
create_ndr -name clock_spine -spacing {M2:M7 *2}
foreach net [[block] getNets] {
  if {[regexp {^clknet_(spine|rib)_} [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
  }
}

# balance at SS
# The top's registers come to the latest partition pin plus its latency, by
# pads at the tree's root. Each partition pin then comes to the top's mean
# less its latency, by pads in front of its rib driver and the driver's size.
# Placement estimates miss the detours round the partitions, which put the
# registers some 50 ps later at SS, so the balance is struck on a trial
# global route. It may overflow, since only its wires' delay counts here and
# the global route stage routes afresh.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing

proc pad_in_front {pin name location} {
  global_route -start_incremental
  insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [get_pins $pin] -location $location \
    -buffer_name $name -net_name $name
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc spine_target {inst top_mean} {
  return [expr {$top_mean - [lindex [partition_latency [[$inst getMaster] getName] slow] 0]}]
}

set needed 0.0
foreach inst $partitions {
  set latency [lindex [partition_latency [[$inst getMaster] getName] slow] 0]
  set needed [expr {max($needed, [partition_arrival $inst slow] + $latency)}]
}
set top_mean [mean_clock_arrival clk_core slow]
puts [format "register tree: mean %.1f ps at SS, the partitions ask for %.1f ps" $top_mean $needed]

# The pads bring the top's registers to root_lead ahead of the partitions':
# whole pads while a whole step stays short of that aim, then a last pad of
# the size that lands nearest it, if any lands nearer than none. A lead too
# small and the top's latest gated branches, the register file's, which run
# some 55 ps after its mean against some 30 ps in a lane, took the shift
# mode's insertion delay to 602.8 ps at SS (run 017g, the top level with the
# lanes); a lead too large took more hold buffers on the paths between the
# top and the partitions (run 019's trial layouts). One whole pad is some
# 15.5 ps, and whole pads alone had left the aim up to half a pad off.
set root_pads 0
set aim [expr {$needed - $root_lead}]
lassign [$tree_root getLocation] x y
while {$top_mean + $root_pad_step <= $aim && $root_pads < 12} {
  pad_in_front "[$tree_root getName]/A" clock_pad_$root_pads [list [microns $x] [microns $y]]
  incr root_pads
  set top_mean [mean_clock_arrival clk_core slow]
  puts [format "clock pad %d: mean register arrival %.1f ps at SS" $root_pads $top_mean]
}
global_route -start_incremental
set last [insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins "[$tree_root getName]/A"] \
  -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$root_pads -net_name clock_pad_$root_pads]
global_route -end_incremental
estimate_parasitics -global_routing
set last [get_full_name $last]
set best ""
foreach master $root_last_pads {
  replace_cell $last $master
  set mean [mean_clock_arrival clk_core slow]
  if {$best eq "" || abs($mean - $aim) < abs($best_mean - $aim)} {
    set best $master
    set best_mean $mean
  }
}
if {abs($best_mean - $aim) < abs($top_mean - $aim)} {
  replace_cell $last $best
  incr root_pads
  set top_mean [mean_clock_arrival clk_core slow]
  puts [format "clock pad %d, %s: mean register arrival %.1f ps at SS for %.1f ps" $root_pads $best $top_mean $aim]
} else {
  global_route -start_incremental
  remove_buffers $last
  global_route -end_incremental
  estimate_parasitics -global_routing
  set top_mean [mean_clock_arrival clk_core slow]
  puts [format "no last pad: mean register arrival %.1f ps at SS for %.1f ps" $top_mean $aim]
}

# control clock
# The tree builder taps the divider early, but not by all of the way from
# the divider to the control registers (some 350 ps at SS). The divider's
# clock pin moves to the net of the ungated tree or of the pads at its root
# that brings those registers level with the core registers, with pads in
# front for the rest. The test input of the clock
# mux, which carries the port clock to them while the chains shift, then
# goes where it sees the clock with the functional input.
proc tree_nets {{root ""}} {
  if {$root eq ""} {
    set root $::clock_net
  }
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![regexp {^clock_(spine|rib|tap_pad|gate_pad)_} [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc retap {pin target {root ""}} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
  lassign [$inst getLocation] x y
  set tap ""
  foreach net [tree_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    set arrival [lindex [clock_arrival "[$driver getName]/Y" slow] 0]
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$arrival < $target - 10 && $arrival > $target - 60 && ($tap eq "" || $distance < $best)} {
      set tap $net
      set best $distance
    }
  }
  if {$tap eq ""} {
    error "no net of the tree is early enough for $pin"
  }
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $tap
  global_route -end_incremental
  estimate_parasitics -global_routing
  set pads 0
  while {[lindex [clock_arrival $pin slow] 0] < $target - $::spine_tolerance && $pads < 6} {
    pad_in_front $pin "clock_tap_pad_[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_$pads" [list [microns $x] [microns $y]]
    incr pads
  }
  puts [format "%s: tap %s, %d pads, clock at %.1f ps for %.1f ps" $pin [$tap getName] $pads \
    [lindex [clock_arrival $pin slow] 0] $target]
}

set core_mean [mean_clock_arrival clk_core slow]
set control_mean [mean_clock_arrival clk_ctrl slow]
set divider_clock [lindex [clock_arrival $control_divider_pin slow] 0]
puts [format "control registers at %.1f ps, core registers at %.1f ps at SS" $control_mean $core_mean]
if {abs($control_mean - $core_mean) > $spine_tolerance} {
  retap $control_divider_pin [expr {$divider_clock - ($control_mean - $core_mean)}]
}
retap $control_test_pin [lindex [clock_arrival $control_functional_pin slow] 0]
puts [format "control registers at %.1f ps, core registers at %.1f ps at SS" [mean_clock_arrival clk_ctrl slow] \
  [mean_clock_arrival clk_core slow]]

set top_mean [mean_clock_arrival clk_core slow]
puts [format "control registers at %.1f ps, core registers at %.1f ps at SS" [mean_clock_arrival clk_ctrl slow] $top_mean]

# gated branches
# The tree builder balances each clock gate's branch on placement estimates.
# On the trial global route the branches of the top's gates spread from 520
# to 580 ps at SS (u_tile_params' second set, 515 registers, 40 ps late; the
# register file's byte gates up to 50 ps late), and data between them took
# most of the top's hold buffers. Each core-clock gate whose registers come
# more than gate_tolerance after the clock's mean moves to an earlier net of
# its tree. Padding the early gates as well, and moving the control clock's,
# put the control registers 70 ps after the core's (run 010), and moving the
# late control gates alone put them 100 ps after (run 011). A gate whose
# enable comes late, such as the set gates' from s_axis_tuser, moves only as
# far as its enable's setup slack allows (run 011).
proc clock_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no root above net [$net getName]"
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc balance_gates {} {
  set moved 0
  foreach clock {clk_core} {
    set groups [dict create]
    set all {}
    dict for {pin time} [register_arrivals $clock slow] {
      set name [sta::get_full_name $pin]
      set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
      if {$inst eq "NULL"} {
        continue
      }
      lappend all $time
      set gate [gate_of [$inst findITerm [get_property [get_pins $name] lib_pin_name]]]
      if {$gate ne ""} {
        dict lappend groups [$gate getName] $time
      }
    }
    set reference [mean $all]
    dict for {name times} $groups {
      set gate [[block] findInst $name]
      set offset [expr {[mean $times] - $reference}]
      if {$offset <= $::gate_tolerance} {
        continue
      }
      # An earlier clock at the gate takes the same time from its enable's
      # path, so the move stops short of the enable's setup slack.
      set clock_pin "$name/CLK"
      set enable_slack [get_property [get_pins $name/ENA] slack_max]
      set move [expr {min($offset, $enable_slack - $::gate_enable_margin)}]
      if {$move <= 1.0} {
        puts [format "%s (%s, %d registers): %.1f ps off the mean, held by its enable's slack of %.1f ps" $name $clock \
          [llength $times] $offset $enable_slack]
        continue
      }
      set arrival [lindex [clock_arrival $clock_pin slow] 0]
      set target [expr {$arrival - $move}]
      set root [clock_root_net [[$gate findITerm CLK] getNet]]
      if {[catch {retap $clock_pin $target $root} message]} {
        puts "$name: $message"
        continue
      }
      incr moved
      puts [format "%s (%s, %d registers): %.1f ps off the mean, clock pin from %.1f to %.1f ps at SS" $name $clock \
        [llength $times] $offset $arrival [lindex [clock_arrival $clock_pin slow] 0]]
    }
  }
  return $moved
}
read_built_constraints
estimate_parasitics -global_routing
# Setup repair comes before the gates move, since an enable's slack before
# repair reads far less than repair leaves it. In run 014a
# u_sequencer.g_lane[0].u_shift_gate read 9.6 ps before repair and 142.8 ps
# routed; it was held where it stood, and its registers came 46 ps after the
# mean at SS, the latest of the design (flat insertion 606.4 ps against
# 595 ps) and 38.2 of the 44.4 ps allowed among the port registers.
source $::env(REPAIR_SETTINGS)
global_route -start_incremental
repair_design
repair_functional_setup $cts_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "gated branches: [balance_gates] gates moved"
set top_mean [mean_clock_arrival clk_core slow]
puts [format "core registers at %.1f ps at SS after the gates moved" $top_mean]

# The design slew of a partition's clock port at a corner, in ps: the views'
# clock-port latency is taken at it, and flat timing holds each copy's clock
# pin to it (CLOCK_PORT_SLEWS, LEVEL:CORNER=PS).
proc design_slew {level corner} {
  foreach item $::env(CLOCK_PORT_SLEWS) {
    if {[regexp {^([^:]+):([^=]+)=([0-9.]+)$} $item -> name at value] && $name eq $level && $at eq $corner} {
      return $value
    }
  }
  error "no design slew of $level at $corner in CLOCK_PORT_SLEWS '$::env(CLOCK_PORT_SLEWS)'"
}

# late rising slew at a pin in one scene, in ps ('PIN ^ EARLY:LATE v ...')
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner [get_pins $pin]}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at $pin in scene $corner: '$text'"
  }
  return $late
}

# A rib driver is chosen for the slew at the partition's clock pin as well as
# for its arrival there: of the sizes whose slew at both corners stays within
# a share of the design slew, the one whose arrival comes nearest the target.
proc trim_driver {inst driver} {
  set target [spine_target $inst $::top_mean]
  set level [[$inst getMaster] getName]
  set pin "[$inst getName]/$::partition_clock_pin"
  lassign [$driver getLocation] x y
  set pads 0
  while {1} {
    set best ""
    set latest 0.0
    set refused {}
    foreach master $::rib_drivers {
      replace_cell [$driver getName] $master
      set slews [lmap corner {slow fast} {pin_slew $pin $corner}]
      set within 1
      foreach corner {slow fast} slew $slews {
        if {$slew > $::rib_slew_share * [design_slew $level $corner]} {
          set within 0
        }
      }
      if {!$within} {
        lappend refused [format "%s %.1f/%.1f ps" $master {*}$slews]
        continue
      }
      set arrival [partition_arrival $inst slow]
      set latest [expr {max($latest, $arrival)}]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $master
        set best_arrival $arrival
        set best_slews $slews
      }
    }
    if {$best eq ""} {
      error [format "no rib driver keeps the slew at %s within %.0f%% of the design slew (%s ps at SS, %s at FF): %s" \
        $pin [expr {100 * $::rib_slew_share}] [design_slew $level slow] [design_slew $level fast] [join $refused ", "]]
    }
    replace_cell [$driver getName] $best
    if {$latest >= $target - $::spine_tolerance || $pads >= 8} {
      break
    }
    pad_in_front "[$driver getName]/A" "[$driver getName]_pad$pads" [list [microns $x] [microns $y]]
    incr pads
  }
  return [list $pads $best $best_arrival $target {*}$best_slews]
}

# A driver's size moves its neighbours on the same spine net a little, so
# the drivers are trimmed twice.
foreach pass {1 2} {
  dict for {inst driver} $drivers {
    lassign [trim_driver $inst $driver] pads master arrival target slow_slew fast_slew
    puts [format "pass %d, %s: %d pads, %s, clock pin at %.1f ps for %.1f ps, slew %.1f ps at SS and %.1f ps at FF" \
      $pass [$inst getName] $pads $master $arrival $target $slow_slew $fast_slew]
  }
}

foreach inst [[block] getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_rib_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# scan chains by clock branch
source [file join [file dirname [info script]] scan_by_clock.tcl]
stitch_by_clock $reports/scan_chains.txt $reports/scan_chains_by_clock.txt

# constraints against the built tree
read_built_constraints
estimate_parasitics -placement
report_top_clock $reports/cts_clock_before_repair.txt {slow fast}
report_slack $reports/cts_slack_before_repair.txt "after tree"

# repair at both corners
source $::env(REPAIR_SETTINGS)
# These constraints hold test_mode at 0, and the timer gives the nets behind a
# constant no transition of their own, where sign-off's timer carries the
# port's: in run 011 it read 330 ps at u_lane3/test_mode, at the end of the
# buffer chain that feeds the partitions' test_mode pins, against the lane's
# limit of 320 ps. That distribution is repaired with the port live first.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ends that hold repair leaves
# Repair gives up on an end that needs more delay than it adds in one round,
# such as the divider's successor on its scan chain, which needs some 250 ps
# at SS. Small buffers go in front of such a pin until it meets.
estimate_parasitics -placement
set chained 0
foreach path [find_timing_paths -path_delay min -group_path_count 20 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
  lassign [$inst getLocation] x y
  set count 0
  while {[get_property [get_pins $name] slack_min] < $hold_margin && [get_property [get_pins $name] slack_max] > $cts_setup_margin
         && $count < 32} {
    insert_buffer -buffer_cell $hold_chain_buffer -load_pins [get_pins $name] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_chain -net_name hold_chain
    estimate_parasitics -placement
    incr count
  }
  incr chained $count
  puts [format "hold chain of %d buffers at %s, hold slack %.1f ps" $count $name [get_property [get_pins $name] slack_min]]
}
detailed_placement
check_placement

# reports
# The control clock's arrivals at FF are the slow corner's up to the divider
# in a session with both corners; the routed report times each corner alone.
estimate_parasitics -placement
report_top_clock $reports/cts_clock.txt {slow fast}
report_slack $reports/cts_slack.txt "after repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_paths_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded \
    > $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area > $reports/cts_area.txt
report_cell_usage > $reports/cts_cells.txt
report_utilization $reports/cts_utilization.txt
report_vt_mix $reports/cts_vt.txt

set hold_area 0.0
foreach inst [hold_buffers] {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set out [open $reports/cts_summary.txt w]
puts $out [format "%s after the tree: %d clock pads at the root, %d partitions on the spine, %d hold buffers of %.1f um2, %d in chains" \
  $level $root_pads [llength $partitions] [llength [hold_buffers]] $hold_area $chained]
close $out

save_checkpoint
