# Global placement, timing driven, before the chains are stitched

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

# Clock gates whose enable an input port drives through logic alone stay in
# a region beside that port: the enable has only the port's inside budget,
# and the gate sees its clock ahead of its registers. A set gate of the tile
# parameters, placed 315 um east of s_axis_tvalid, missed setup there by
# 4.4 ps (run 011).
if {[info exists port_gate_region]} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $non_data_ports} {
      lappend inputs [get_name $port]
    }
  }
  set core [[block] getCoreArea]
  set port_gates {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set port ""
    foreach start [get_fanin -to [get_pins "[$inst getName]/ENA"] -startpoints_only -flat] {
      if {[get_full_name $start] in $inputs} {
        set port [get_full_name $start]
        break
      }
    }
    if {$port eq ""} {
      continue
    }
    dict lappend port_gates $port $inst
  }
  # One region an edge around the pins there, since regions must not overlap.
  set edges {}
  dict for {port gates} $port_gates {
    set pin [[[block] findBTerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east \
      [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    dict lappend edges $edge [list $port $x $y $gates]
  }
  set half [dbu [expr {$port_gate_region / 2.0}]]
  dict for {edge entries} $edges {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set region [odb::dbRegion_create [block] port_gates_$edge]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
      [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $half)}] \
      [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $half)}] \
      [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $half)}] \
      [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $half)}]
    set group [odb::dbGroup_create $region port_gates_$edge]
    foreach entry $entries {
      foreach inst [lindex $entry 3] {
        $group addInst $inst
        puts "[$inst getName]: enable from [lindex $entry 0], kept within [expr {$port_gate_region / 2.0}] um of the $edge pins"
      }
    }
  }
}

place_around_channels {
  global_placement -timing_driven -density $place_density
}

report_utilization $reports/global_place_utilization.txt
save_checkpoint
