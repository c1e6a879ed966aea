# The power grid's M3 via pads drawn long enough for the kit's rules, and the
# nets that come too close to them rerouted
#
# The via stacks from the M2 rails leave M3 pads 90 nm wide and 34 nm tall
# (the M2-M3 via's 90 x 28 nm box and the M3-M4 via's 80 x 34 nm box). The
# kit's rules take an edge of 36 nm or less as a short one, which needs 25 nm
# from a longer edge (ASAP7 PDK Design Rule Manual, section 3.12 M1-M3 Design
# Rules, M3.S.2), while the technology LEF gives the router 18 nm there, so
# the routed level had wires on the next track 21 nm beside a pad's side.
# This stage draws each such pad 38 nm tall, with a box of the grid's net, so
# that its sides are long edges and the least spacing (18 nm) holds beside
# them. The pad's top and bottom edges, 2 nm further out, are long edges too,
# and a line end facing them needs 25 nm: every signal net with M3 within
# 25 nm above or below a pad, or 20 nm beside it (the corner rule M3.S.6), is
# rerouted with a blockage 7 nm tall above and below each pad, which keeps
# the router's line ends 25 nm away. The blockages are removed again before
# the database is saved: they only steer this stage's routing.

source [file join [file dirname [info script]] backend.tcl]

load_corners

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set dbu [$block getDbUnitsPerMicron]
set short [expr {round(0.036 * $dbu)}]
set half [expr {round(0.019 * $dbu)}]
set keep [expr {round(0.007 * $dbu)}]
set reach_x [expr {round(0.020 * $dbu)}]
set reach_y [expr {round(0.025 * $dbu)}]

# pads: one a via stack, the widest of its vias' M3 boxes, by grid net wire
set pads [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box [$sbox getViaBoxes] {
        if {[$box getTechLayer] ne $m3 || [$box getDY] > $short || [$box getDX] <= [$box getDY]} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [list $swire [expr {([$box xMin] + [$box xMax]) / 2}] $centre]
        if {[dict exists $pads $key]} {
          lassign [dict get $pads $key] x0 x1
          if {[$box xMax] - [$box xMin] <= $x1 - $x0} {
            continue
          }
        }
        dict set pads $key [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if {![dict size $pads]} {
  error "pad_eco: no M3 via pad of 36 nm or less on the power grid"
}

# each pad drawn 38 nm tall, its blockages, and a grid of the pads for the search
set bin [expr {round(2.0 * $dbu)}]
set near [dict create]
set blockages {}
dict for {key span} $pads {
  lassign $key swire x centre
  lassign $span x0 x1
  set y0 [expr {$centre - $half}]
  set y1 [expr {$centre + $half}]
  odb::dbSBox_create $swire $m3 $x0 $y0 $x1 $y1 STRIPE
  lappend blockages [odb::dbObstruction_create $block $m3 $x0 $y1 $x1 [expr {$y1 + $keep}]]
  lappend blockages [odb::dbObstruction_create $block $m3 $x0 [expr {$y0 - $keep}] $x1 $y0]
  set box [list $x0 $y0 $x1 $y1]
  for {set gx [expr {($x0 - $reach_x) / $bin}]} {$gx <= ($x1 + $reach_x) / $bin} {incr gx} {
    for {set gy [expr {($y0 - $reach_y) / $bin}]} {$gy <= ($y1 + $reach_y) / $bin} {incr gy} {
      dict lappend near "$gx,$gy" $box
    }
  }
}

# an M3 shape's box comes within reach of a pad
proc too_close {x0 y0 x1 y1} {
  global near bin reach_x reach_y
  for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
    for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
      if {![dict exists $near "$gx,$gy"]} {
        continue
      }
      foreach box [dict get $near "$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $reach_x && $x1 > $bx0 - $reach_x && $y0 < $by1 + $reach_y && $y1 > $by0 - $reach_y} {
          return 1
        }
      }
    }
  }
  return 0
}

# a via with a box on M3
proc via_on_m3 {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M3"} {
      return 1
    }
  }
  return 0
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
    # a via's box spans all its layers, which only errs towards rerouting
    if {[$shape isVia] ? ![via_on_m3 $shape] : [[$shape getTechLayer] getName] ne "M3"} {
      continue
    }
    if {[too_close [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend rerouted $net
      break
    }
  }
}

set out [open $reports/pad_nets.txt w]
puts $out "[dict size $pads] M3 via pads drawn 38 nm tall"
puts $out "[llength $rerouted] nets with M3 within 25 nm above or below a pad or 20 nm beside it, rerouted:"
foreach net $rerouted {
  puts $out "  [$net getName]"
}
close $out

detailed_route -check_only -output_drc $reports/pad_drc_before.rpt
set before [regexp -all -line {^\s*violation type} [read [open $reports/pad_drc_before.rpt]]]

if {[llength $rerouted]} {
  global_route -start_incremental
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}

# Slew and capacitance limits after the reroute, repaired as in the limits
# stage (flow/limits_eco.tcl) while the blockages still steer the router: a
# rerouted net of the top took a detour that broke the slew limit at two
# pins in sign-off (517 ps at a clock gate's enable, against 320 ps).
proc extracted_limits {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_built_constraints
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set spef $::env(RESULTS)/[file rootname [file tail $::env(OUTPUT)]]_input.spef
set broken [extracted_limits $spef]
report_check_types -max_slew -max_capacitance -violators > $reports/pad_drv_before.txt
if {$broken} {
  set repair_reachable_ends 1
  source $::env(REPAIR_SETTINGS)
  source $::env(ROUTED_REPAIR)
  check_placement
  set broken_after [extracted_limits $spef]
} else {
  set broken_after 0
}
report_check_types -max_slew -max_capacitance -violators > $reports/pad_drv.txt

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

detailed_route -check_only -output_drc $reports/pad_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/pad_drc.rpt]]]

set out [open $reports/pad_summary.txt w]
puts $out "$level pad ECO: [dict size $pads] M3 via pads drawn 38 nm tall, [llength $rerouted] nets rerouted,\
  router violations $before before and $violations after, slew and capacitance violations $broken after the reroute\
  and $broken_after after repair"
close $out
puts "$level pad ECO: [dict size $pads] pads, [llength $rerouted] nets rerouted, router violations $before before and $violations after"
if {$violations} {
  error "pad_eco: $violations router violations after the M3 via pads were drawn 38 nm tall ($reports/pad_drc.rpt)"
}
if {$broken_after} {
  error "pad_eco: $broken_after slew or capacitance violations left after the reroute ($reports/pad_drv.txt)"
}

save_checkpoint
