# The partitions' metal past their outlines, blocked on the routed top, and
# the top's nets that come too close to it rerouted
#
# The power grid of each partition draws via stacks on the rails along its
# north and south edges, and their pads and cuts, with the rails on M1 and
# M2, stand up to 23 nm past the outline (scripts/abstract_overhang.py lists
# them, OVERHANG_PIECES). The stages before this one read the abstracts
# blocked up to the outline. This stage adds every listed piece to its
# partition's blockages in the database, as the partition's abstract with
# the pieces has them (views/routed/LEVEL.lef), so that the router, like
# sign-off, takes each piece with the blockage that it touches, as wide
# metal. It rips up the wires of each top net that has a segment or via
# within ECO_REACH of a piece on the same layer, routes those nets again and
# checks the routes.

source [file join [file dirname [info script]] backend.tcl]

load_corners

# um around a piece within which a net is rerouted: more than the widest
# end-of-line and corner spacing of M1 to M7 in the kit's rules
set eco_reach 0.2

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# pieces by master: {layer x0 y0 x1 y1} in database units
set pieces {}
set listed 0
foreach file $::env(OVERHANG_PIECES) {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "overhang_eco: $file: unread line: $line"
    }
    lassign $line master layer x0 y0 x1 y1
    if {[$tech findLayer $layer] eq "NULL"} {
      error "overhang_eco: $file: no layer $layer in the technology"
    }
    dict lappend pieces $master [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    incr listed
  }
  close $in
}

# the pieces join each partition's own blockages
set blockages 0
dict for {master boxes} $pieces {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "overhang_eco: no master $master in the database"
  }
  foreach piece $boxes {
    lassign $piece layer x0 y0 x1 y1
    if {[odb::dbBox_create $cell [$tech findLayer $layer] $x0 $y0 $x1 $y1] eq "NULL"} {
      error "overhang_eco: $master takes no blockage on $layer"
    }
    incr blockages
  }
}

# a grid of the pieces at each copy by layer, for the search below
set bin [expr {round(2.0 * $dbu)}]
set reach [expr {round($eco_reach * $dbu)}]
set copies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pieces $master]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "overhang_eco: [$inst getName] is placed [$inst getOrient]; only R0 is read"
  }
  lassign [$inst getOrigin] ox oy
  incr copies
  foreach piece [dict get $pieces $master] {
    lassign $piece layer x0 y0 x1 y1
    set box [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    lassign $box bx0 by0 bx1 by1
    for {set gx [expr {($bx0 - $reach) / $bin}]} {$gx <= ($bx1 + $reach) / $bin} {incr gx} {
      for {set gy [expr {($by0 - $reach) / $bin}]} {$gy <= ($by1 + $reach) / $bin} {incr gy} {
        dict lappend near "$layer,$gx,$gy" $box
      }
    }
  }
}
if {![dict size $pieces] || !$copies} {
  error "overhang_eco: no listed piece belongs to a placed partition ($listed pieces listed)"
}

# a shape's box comes within reach of a piece on its layer
proc too_close {layer x0 y0 x1 y1} {
  global near bin reach
  for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
    for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
      if {![dict exists $near "$layer,$gx,$gy"]} {
        continue
      }
      foreach box [dict get $near "$layer,$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $reach && $x1 > $bx0 - $reach && $y0 < $by1 + $reach && $y1 > $by0 - $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# layers of a via: bottom, cut and top
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set names {}
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}

set rerouted {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set layers [expr {[$shape isVia] ? [via_layers $shape] : [list [[$shape getTechLayer] getName]]}]
    set hit 0
    foreach layer $layers {
      if {[too_close $layer {*}$box]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend rerouted $net
      break
    }
  }
}

set out [open $reports/overhang_nets.txt w]
puts $out "$listed pieces past the partitions' outlines added to their masters' blockages ($blockages), at $copies copies"
puts $out "[llength $rerouted] nets within $eco_reach um of a piece on the same layer, rerouted:"
foreach net $rerouted {
  puts $out "  [$net getName]"
}
close $out

detailed_route -check_only -output_drc $reports/overhang_drc_before.rpt
set before [regexp -all -line {^\s*violation type} [read [open $reports/overhang_drc_before.rpt]]]

if {[llength $rerouted]} {
  global_route -start_incremental
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}

detailed_route -check_only -output_drc $reports/overhang_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/overhang_drc.rpt]]]

set out [open $reports/overhang_summary.txt w]
puts $out "$level overhang ECO: $listed pieces blocked in the partitions' masters, at $copies copies,\
  [llength $rerouted] nets rerouted, router violations $before before and $violations after"
close $out
if {$violations} {
  error "overhang_eco: $violations router violations with the partitions' metal past their outlines blocked ($reports/overhang_drc.rpt)"
}

save_checkpoint
