# Scan chains by location: the flops are cut into one vertical strip per chain,
# west to east, and each chain runs up the west half of its strip and back
# down the east half, so that it starts and ends at its pins on the south edge.
# SDFH has only QN, so every link inverts; the shift test allows for that.

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

set max_chain_length 500

set flops {}
foreach inst [[block] getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
  }
}

# A level's own chains are the scan_in bits that reach no cell yet; in the top
# the others already feed the partitions' chains.
set own {}
for {set bit 0} {[[block] findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[[block] findBTerm "scan_in\[$bit\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    if {[[block] findBTerm "scan_out\[$bit\]"] eq "NULL"} {
      error "scan_in\[$bit\] has no scan_out"
    }
    lappend own $bit
  }
}
set chains [llength $own]
if {$chains == 0} {
  error "no free scan_in bit for the chains"
}
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$per_chain > $max_chain_length} {
  error "[llength $flops] flops need chains of $per_chain, over $max_chain_length with $chains chains"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

set by_x [lsort -real -index 1 $flops]
# The nearest x, in microns, at which a pin on the south edge keeps off every
# other pin there, moving by the pin pitch. A chain's pin placed by location
# once landed on scan_en's, which global routing refuses.
proc free_south_x {x own} {
  set die [[block] getDieArea]
  set taken {}
  foreach bterm [[block] getBTerms] {
    if {$bterm eq $own} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          lappend taken [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $::pin_pitch}] [expr {$x - $step * $::pin_pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < $::pin_clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free pin position on the south edge near $x um"
}

set out [open $reports/scan_chains.txt w]
set ties {}
for {set index 0} {$index < $chains} {incr index} {
  set chain [lindex $own $index]
  set strip [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach scan_out untimed; such a flop trades places with the
  # nearest one before it.
  if {$scan_not_last ne ""} {
    for {set at [expr {[llength $order] - 1}]} {$at > 0} {incr at -1} {
      if {![regexp -- $scan_not_last [string map {\\ {}} [[lindex $order $at 0] getName]]]} {
        break
      }
    }
    set last [expr {[llength $order] - 1}]
    if {$at != $last} {
      set swap [lindex $order $at]
      lset order $at [lindex $order $last]
      lset order $last $swap
    }
  }

  # pins under the strip, clear of the south edge's others
  set west [lindex $strip 0 1]
  set east [lindex $strip end 1]
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  place_pin -pin_name [$scan_in getName] -layer $pin_layer_vertical \
    -location [list [free_south_x [expr {$west + 0.35 * ($east - $west)}] $scan_in] 0] -force_to_die_boundary
  place_pin -pin_name [$scan_out getName] -layer $pin_layer_vertical \
    -location [list [free_south_x [expr {$west + 0.65 * ($east - $west)}] $scan_out] 0] -force_to_die_boundary

  # links
  set previous [port_net $scan_in]
  set link 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_link_${chain}_$link"]
    incr link
  }

  # The RTL ties scan_out low; the port now takes the last flop instead.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    lappend ties $tied
  }
  $scan_out connect $previous

  puts $out [format "chain %2d: %3d flops, x %6.1f to %6.1f um, first %s, last %s" $chain [llength $order] \
    $west $east [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $out

# tie cells left without loads
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

puts "[llength $flops] flops in $chains chains of at most $per_chain"
save_checkpoint
