# Clock tree: registers first, SRAMs hung on it, repair at both corners

source [file join [file dirname [info script]] backend.tcl]

load_corners

# port buffers
# Repair during placement can leave an input port wired straight to logic;
# each such port gets a buffer back at its pin, kept from later repairs. It
# is a fast one, because rst_n runs on from it to the clock gates' enables.
set clock_net [[[block] findBTerm $clock_port] getNet]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell $restored_port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer -net_name [$net getName]_buffered]
  set_dont_touch $buffer
  puts "port [$bterm getName]: buffer [get_full_name $buffer]"
}

# SRAM clock pins off the net
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the registers, so they stay off until the register tree stands.
set srams {}
foreach inst [macros] {
  set iterm [$inst findITerm $sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock on $sram_clock_pin"
  }
  lappend srams $inst
  $iterm disconnect
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $reports/cts_tree.txt

# pad a short tree at its root
# Pads go in between the clock port and the first buffer of the tree, beside
# that buffer, so that the port's wire stays as the tree builder left it.
proc mean_flop_arrival {} {
  set mids {}
  foreach pin [clock_sinks] {
    if {![string match "*/$::sram_clock_pin" $pin]} {
      lappend mids [lindex [clock_arrival $pin slow] 0]
    }
  }
  return [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
}
set roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
estimate_parasitics -placement
set mean [mean_flop_arrival]
set root_pads 0
while {$mean < $clock_target_latency - $clock_target_tolerance && $root_pads < 6 && [llength $roots] == 1} {
  set root [[lindex $roots 0] getInst]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins "[$root getName]/A"] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$root_pads -net_name clock_pad_$root_pads
  incr root_pads
  estimate_parasitics -placement
  set mean [mean_flop_arrival]
  puts [format "clock pad %d: mean register arrival %.1f ps at SS" $root_pads $mean]
}

# SRAMs onto the register tree
# SRAMs whose clock pins lie close together (a mirrored pair across its pin
# channel) share one leaf buffer beside the pins, since their 25 fF each at
# the end of a long wire would cost some 50 ps. The leaf taps the nearest net
# of the ungated tree that is early enough but not too early (the root would
# slow the whole tree with the wire), and buffers go in ahead of it
# until the pins come level with the mean register arrival.
proc ungated_tree {root} {
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

proc sram_arrival {insts} {
  estimate_parasitics -placement
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [clock_arrival "[$inst getName]/$::sram_clock_pin" slow] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# The leaf and its pads stand on the via column of the nearest pair of
# vertical straps that lands on full rows. Beside a macro the rows begin
# past its halo, so the pair in the halo has no vias to the rails, and
# clock buffers there drew their current along 5 um of rail (6.2 mV on VSS).
proc supplied_location {x y} {
  foreach strap $::grid_straps {
    lassign $strap layer width spacing pitch offset
    if {$layer eq $::sram_strap_layer} {
      break
    }
  }
  set row_box ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] - [dbu 10] && [dbu $x] <= [$box xMax] + [dbu 10]} {
      set row_box $box
      break
    }
  }
  if {$row_box eq ""} {
    error "no row under the SRAM clock leaf at ($x, $y)"
  }
  set low [expr {[microns [$row_box xMin]] + 1.0}]
  set high [expr {[microns [$row_box xMax]] - 1.0}]
  set best ""
  for {set center [expr {$offset + $width + $spacing / 2.0}]} {$center < $high} {set center [expr {$center + $pitch}]} {
    if {$center > $low && ($best eq "" || abs($center - $x) < abs($best - $x))} {
      set best $center
    }
  }
  if {$best eq ""} {
    error "no strap pair over the row at ($x, $y)"
  }
  return [list $best $y]
}

set groups {}
foreach inst $srams {
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found x y
  set joined 0
  for {set at 0} {$at < [llength $groups]} {incr at} {
    lassign [lindex $groups $at] members group_x group_y
    if {abs($group_x - $x) + abs($group_y - $y) < [dbu $sram_group_reach]} {
      lset groups $at [list [concat $members $inst] [expr {($group_x + $x) / 2}] $y]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $inst] $x $y]
  }
}

set taps {}
foreach buffer [ungated_tree $clock_net] {
  lassign [$buffer getLocation] x y
  lappend taps [list [[$buffer findITerm Y] getNet] [lindex [clock_arrival "[$buffer getName]/Y" slow] 0] $x $y]
}
set target [mean_flop_arrival]
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set index 0
foreach group $groups {
  lassign $group members x y
  set location [supplied_location [microns $x] [expr {[microns $y] - $sram_leaf_drop}]]
  set tap ""
  foreach candidate $taps {
    lassign $candidate net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$arrival < $target - $sram_tap_lead && $arrival > $target - 2 * $sram_tap_lead && ($tap eq "" || $distance < $best)} {
      set tap $net
      set best $distance
    }
  }
  if {$tap eq ""} {
    error "no net of the tree is early enough for [[lindex $members 0] getName]"
  }

  set leaf [odb::dbInst_create [block] $leaf_master "sram_clock_leaf_$index"]
  set net [odb::dbNet_create [block] "sram_clock_$index"]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm $sram_clock_pin] connect $net
  }
  $leaf setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $tap

  set arrival [sram_arrival $members]
  set pads 0
  while {$arrival < $target - 10 && $pads < 8} {
    insert_buffer -buffer_cell $sram_pad_buffer -load_pins [get_pins "[$leaf getName]/A"] -location $location \
      -buffer_name "sram_clock_pad_${index}_$pads" -net_name "sram_clock_pad_${index}_$pads"
    incr pads
    set arrival [sram_arrival $members]
  }
  puts [format "SRAMs %s: tap %s, %d pads, clock pins at %.1f ps, registers at %.1f ps" \
    [join [lmap inst $members {$inst getName}] ", "] [$tap getName] $pads $arrival $target]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
read_built_constraints
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock_before_repair.txt {slow fast}
report_slack $reports/cts_slack_before_repair.txt "after tree"

# repair at both corners
# The clock gates' enables from input ports cannot meet against the gates'
# early clock, so repair closes the other ends regardless.
set repair_reachable_ends 1
source $::env(REPAIR_SETTINGS)
repair_design
repair_functional_setup $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock.txt {slow fast}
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
puts $out [format "%s after the tree: %d clock pads at the root, %d SRAMs hung, %d hold buffers of %.1f um2" \
  $level $root_pads [llength $srams] [llength [hold_buffers]] $hold_area]
close $out

save_checkpoint
