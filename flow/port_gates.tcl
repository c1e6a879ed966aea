# Clock gates beside the input ports that open them, fixed before global
# placement
#
# The tile parameters' set gates open on the input stream's capture
# (s_axis_tvalid and s_axis_tuser[0]), so their enable arrives from a port
# 356 ps into the cycle, and the gate's clock comes its own delay and its
# branch (some 140 ps at SS) before its registers'. Placed among their
# registers, 200 to 260 um east of the ports, the gates drew the enable across
# the die on signal wires, the last of them 131 um over lane 3 without a
# buffer: sign-off read +1.5 ps at SS there (run 012), and -24.1 ps with the
# die one site narrower (run 013). The tree carries a gated clock that far on
# its own strong buffers, so the gates stand beside the ports, one to a row,
# and the placers keep them there (FIRM).

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

proc overlaps {x0 y0 x1 y1} {
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set gates {}
foreach inst [[block] getInsts] {
  # the database escapes the brackets of generated names
  if {[regexp $::port_gates [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != $::port_gate_count} {
  error "[llength $gates] clock gates match $::port_gates, $::port_gate_count expected"
}

# rows from the origin upward, one gate to a row
lassign $::port_gate_origin origin_x origin_y
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $origin_y] && [$box xMin] <= [dbu $origin_x] && [$box xMax] > [dbu $origin_x]} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]

set out [open $reports/port_gates.txt w]
set index 0
foreach gate $gates {
  set width [[$gate getMaster] getWidth]
  set done 0
  while {!$done && $index < [llength $rows]} {
    set row [lindex $rows $index]
    incr index
    set box [$row getBBox]
    set site [$row getSpacing]
    # nearest free site to the origin, up to 4 um either side
    for {set step 0} {$step < 2 * [dbu 4.0] / $site && !$done} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set x [expr {[$box xMin] + (([dbu $origin_x] - [$box xMin]) / $site) * $site + $offset}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      if {[overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        continue
      }
      $gate setOrient [$row getOrient]
      $gate setLocation $x [$box yMin]
      $gate setPlacementStatus FIRM
      puts $out [format "%s at (%.3f, %.3f) %s" [$gate getName] [microns $x] [microns [$box yMin]] [$row getOrient]]
      set done 1
    }
  }
  if {!$done} {
    error "no free site for [$gate getName] near ($origin_x, $origin_y)"
  }
}
close $out

save_checkpoint
