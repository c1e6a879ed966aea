# Floorplan: die, rows, macros, taps and pin channels

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(INPUT)
link_design $level
read_timing

# die and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Macro pins sit on M4 every 0.288 um from 0.060 um above the origin, so a
# macro's y stays on the M4 track pitch of 0.048 um and its x on the site grid.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macros] {
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set channels {}
set placed {}

# A row runs west to east. After a macro whose pins face east (MY) comes a
# pin channel, after one whose pins face west (R0) only the gap.
foreach row $macro_rows {
  lassign $row edge x entries
  foreach {pattern orient} $entries {
    set inst [find_macro $pattern]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$edge eq "north"} {
      set y [snap [expr {$die_height - $height}] 0.048]
    } else {
      set y 0.0
    }
    set x [snap $x 0.054]
    put_macro $inst $x $y $orient
    lappend placed $inst
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
      lappend channels [list $x $y [expr {$x + $macro_channel}] [expr {$y + $height}]]
      set x [expr {$x + $macro_channel}]
    } else {
      set x [expr {$x + $macro_gap}]
    }
  }
}

# A column stands against the north edge and runs south, macros stacked with
# the gap. x may be east, for a column flush with the east edge. A column
# whose pins face east (MY) opens its channel east of it, one whose pins face
# west (R0) west of it; a pair's second column names no channel of its own.
foreach column $macro_columns {
  lassign $column x channel entries
  set y $die_height
  set top {}
  foreach {pattern orient} $entries {
    set inst [find_macro $pattern]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$x eq "east"} {
      set x [expr {$die_width - $width}]
    }
    set y [snap [expr {$y - $height}] 0.048]
    if {$top eq ""} {
      set top [expr {$y + $height}]
    }
    put_macro $inst [snap $x 0.054] $y $orient
    lappend placed $inst
    set y [expr {$y - $macro_gap}]
  }
  set bottom [expr {$y + $macro_gap}]
  set x [snap $x 0.054]
  if {$channel > 0 && $orient eq "MY"} {
    lappend channels [list [expr {$x + $width}] $bottom [expr {$x + $width + $channel}] $top]
  } elseif {$channel > 0} {
    lappend channels [list [expr {$x - $channel}] $bottom $x $top]
  }
}

# Hardened partitions in the top go where the settings put them.
foreach entry $macro_places {
  lassign $entry pattern x y orient
  set inst [find_macro $pattern]
  put_macro $inst [snap $x 0.054] [snap $y 0.048] $orient
  lappend placed $inst
}

if {[llength $placed] != [llength [macros]]} {
  error "[llength [macros]] macros, [llength $placed] placed by the settings"
}

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "macro %-44s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# taps and end caps; rows stop short of the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels take repair and clock buffers only: the placer would otherwise
# fill them with logic and crowd the routes at their mouths.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

report_utilization $reports/floorplan_utilization.txt
save_checkpoint
