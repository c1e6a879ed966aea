# Abstract of a partition for the top: its outline, pins and blocked layers

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

# pin windows
# Each layer's blockage covers the outline and 23 nm past it, pins included,
# and the top's router counts any wire on a pin inside it as a short. The
# blockage is cut back to the outline, and on a layer with pins the strip
# along an edge leaves a window two tracks wider than each pin on either
# side, as the blockage counts as wide metal, 72 nm apart from wires on M5.
# The metal and cuts that the layout draws past the outline (the power grid's
# via stacks and the rails on the north and south edges) are added as
# blockages of their own from the level's GDS (scripts/abstract_overhang.py).
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

set pins {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict lappend pins [$layer getName] [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [microns [$layer getPitch]]]
    }
  }
}

proc rect {x0 y0 x1 y1} {
  return [format "     RECT  %.4f %.4f %.4f %.4f ;" $x0 $y0 $x1 $y1]
}

# pieces of the span from low to high left between windows
proc gaps {low high windows} {
  set found {}
  set at $low
  foreach window [lsort -real -index 0 $windows] {
    lassign $window from to
    if {$from > $at} {
      lappend found [list $at [expr {min($from, $high)}]]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend found [list $at $high]
  }
  return $found
}

proc blockage {boxes width height} {
  if {![llength $boxes]} {
    return [list [rect 0 0 $width $height]]
  }
  foreach edge {west east south north} {
    set depth($edge) 0.0
    set windows($edge) {}
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 pitch
    if {$y1 >= $height - 1e-4} {
      set edge north
    } elseif {$y0 <= 1e-4} {
      set edge south
    } elseif {$x0 <= 1e-4} {
      set edge west
    } elseif {$x1 >= $width - 1e-4} {
      set edge east
    } else {
      error "pin at ($x0, $y0) lies inside the outline"
    }
    if {$edge in {north south}} {
      set depth($edge) [expr {max($depth($edge), $y1 - $y0)}]
      lappend windows($edge) [list [expr {$x0 - 2 * $pitch}] [expr {$x1 + 2 * $pitch}]]
    } else {
      set depth($edge) [expr {max($depth($edge), $x1 - $x0)}]
      lappend windows($edge) [list [expr {$y0 - 2 * $pitch}] [expr {$y1 + 2 * $pitch}]]
    }
  }
  set boxes [list [list $depth(west) $depth(south) [expr {$width - $depth(east)}] [expr {$height - $depth(north)}]]]
  foreach span [gaps 0 $width $windows(south)] {
    lappend boxes [list [lindex $span 0] 0 [lindex $span 1] $depth(south)]
  }
  foreach span [gaps 0 $width $windows(north)] {
    lappend boxes [list [lindex $span 0] [expr {$height - $depth(north)}] [lindex $span 1] $height]
  }
  foreach span [gaps 0 $height $windows(west)] {
    lappend boxes [list 0 [lindex $span 0] $depth(west) [lindex $span 1]]
  }
  foreach span [gaps 0 $height $windows(east)] {
    lappend boxes [list [expr {$width - $depth(east)}] [lindex $span 0] $width [lindex $span 1]]
  }
  set lines {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend lines [rect $x0 $y0 $x1 $y1]
    }
  }
  return $lines
}

set in [open $::env(OUTPUT)]
set text [read $in]
close $in
set out {}
set in_blockage 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_blockage 1
  } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
    set in_blockage 0
  } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend out $line
    lappend out {*}[blockage [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}] $width $height]
    continue
  } elseif {$in_blockage && [regexp {^\s*RECT} $line]} {
    continue
  }
  lappend out $line
}
set file [open $::env(OUTPUT) w]
puts -nonewline $file [join $out \n]
close $file
