# Scan chains of the top by clock branch, once the tree is built
#
# The chains stitched by location after global placement cross from one
# gated branch of the tree to another at almost every link, and each such
# link pays the derate on the unshared parts of its two clock paths. Here
# the top's own chains are stitched again in the order of a walk down the
# shift clock's tree, so that neighbours on a chain share their clock path
# down to the last buffer wherever they can. The chains keep their scan pins
# and their count, and the partitions' chains are left alone.

proc clock_tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $name]} {
      if {$pin eq "CLK"} {
        lappend children [list flop $inst]
      }
      continue
    }
    if {[string match DFF* $name]} {
      continue
    }
    if {[string match ICG* $name]} {
      if {$pin ne "CLK"} {
        continue
      }
    } elseif {![regexp {^(BUF|HB|INV|CKINV|AO22)} $name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list net [$output getNet] $inst]
      }
    }
  }
  return $children
}

# centre of the flops below a net, memoized: sum of x, sum of y, count
proc clock_subtree {net} {
  global clock_subtree_memo
  set name [$net getName]
  if {[info exists clock_subtree_memo($name)]} {
    return $clock_subtree_memo($name)
  }
  set clock_subtree_memo($name) {0 0 0}
  set sum_x 0
  set sum_y 0
  set count 0
  foreach child [clock_tree_children $net] {
    if {[lindex $child 0] eq "flop"} {
      lassign [[lindex $child 1] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    } else {
      lassign [clock_subtree [lindex $child 1]] x y n
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count $n
    }
  }
  set clock_subtree_memo($name) [list $sum_x $sum_y $count]
  return $clock_subtree_memo($name)
}

# Depth-first walk; among the children of a net the one whose flops lie
# nearest to where the walk stands comes next, so each chain also keeps to
# its place. A branch counts by the centre of its flops, not by its driver.
proc clock_walk {net x y} {
  global clock_walk_seen clock_walk_order
  if {[info exists clock_walk_seen([$net getName])]} {
    return [list $x $y]
  }
  set clock_walk_seen([$net getName]) 1
  set pending {}
  foreach child [clock_tree_children $net] {
    if {[lindex $child 0] eq "flop"} {
      lassign [[lindex $child 1] getLocation] child_x child_y
    } else {
      lassign [clock_subtree [lindex $child 1]] sum_x sum_y count
      if {$count == 0} {
        continue
      }
      set child_x [expr {$sum_x / $count}]
      set child_y [expr {$sum_y / $count}]
    }
    lappend pending [list $child_x $child_y $child]
  }
  while {[llength $pending]} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $pending {
      lassign $item child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] child_x child_y child
    set pending [lreplace $pending $best $best]
    if {[lindex $child 0] eq "flop"} {
      lappend clock_walk_order [lindex $child 1]
      set x $child_x
      set y $child_y
    } else {
      lassign [clock_walk [lindex $child 1] $x $y] x y
    }
  }
  return [list $x $y]
}

proc stitch_by_clock {placed report} {
  global clock_walk_seen clock_walk_order clock_subtree_memo scan_not_last
  array unset clock_walk_seen
  array unset clock_subtree_memo
  set clock_walk_order {}

  # own chains, from the list of the stitch by location; each keeps the net
  # that feeds its first flop, which may be a port buffer's
  set own {}
  set file [open $placed]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain +([0-9]+): +[0-9]+ flops, .* first (\S+), last} $line match chain first]} {
      set inst [[block] findInst [string map {\\ {}} $first]]
      if {$inst eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan by clock: first flop $first of chain $chain not found"
      }
      lappend own $chain
      set head($chain) [[$inst findITerm SI] getNet]
    } elseif {[string trim $line] ne ""} {
      error "scan by clock: unparsed line in $placed: $line"
    }
  }
  close $file
  if {![llength $own]} {
    error "scan by clock: no chain of the top's own in $placed"
  }

  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # walk from the clock port
  set root [[[block] findBTerm $::clock_port] getNet]
  lassign [[[block] findBTerm $::clock_port] getFirstPinLocation] found x y
  clock_walk $root $x $y
  set order [lsort -unique $clock_walk_order]
  if {[llength $order] != [llength $clock_walk_order]} {
    error "scan by clock: a flop was reached twice"
  }
  set missed {}
  foreach inst $flops {
    if {[lsearch -exact $order $inst] < 0} {
      lappend missed $inst
    }
  }
  if {[llength $missed]} {
    error "scan by clock: [llength $missed] flops not reached from $::clock_port, such as [[lindex $missed 0] getName]"
  }
  set order $clock_walk_order

  # segments, each given to the chain whose scan_in pin lies nearest in x order
  set chains [llength $own]
  set per_chain [expr {int(ceil(double([llength $order]) / $chains))}]
  set segments {}
  for {set index 0} {$index < $chains} {incr index} {
    set segment [lrange $order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set sum 0.0
    foreach inst $segment {
      lassign [$inst getLocation] x y
      set sum [expr {$sum + $x}]
    }
    lappend segments [list [expr {$sum / [llength $segment]}] $segment]
  }
  set pins {}
  foreach bit $own {
    lassign [[[block] findBTerm "scan_in\[$bit\]"] getFirstPinLocation] found x y
    lappend pins [list $x $bit]
    if {[$head($bit) getFirstOutput] eq "NULL" && [llength [$head($bit) getBTerms]] == 0} {
      error "scan by clock: chain $bit starts on a net without a driver"
    }
  }
  set segments [lsort -real -index 0 $segments]
  set pins [lsort -real -index 0 $pins]

  # old links off
  set old_nets {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach bit $own {
    set bterm [[block] findBTerm "scan_out\[$bit\]"]
    if {[$bterm getNet] ne "NULL"} {
      lappend old_nets [$bterm getNet]
      $bterm disconnect
    }
  }

  set out [open $report w]
  foreach segment $segments pin $pins {
    set chain [lindex $pin 1]
    set members [lindex $segment 1]
    lassign [[[block] findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found pin_x pin_y
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A chain must not end on the first stage of a synchronizer; such a flop
    # trades places with the nearest one before it.
    if {$scan_not_last ne ""} {
      for {set at [expr {[llength $members] - 1}]} {$at > 0} {incr at -1} {
        if {![regexp -- $scan_not_last [string map {\\ {}} [[lindex $members $at] getName]]]} {
          break
        }
      }
      set last [expr {[llength $members] - 1}]
      if {$at != $last} {
        set swap [lindex $members $at]
        lset members $at [lindex $members $last]
        lset members $last $swap
      }
    }

    set previous $head($chain)
    set link 0
    set xs {}
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_clock_link_${chain}_$link"]
        [$inst findITerm QN] connect $previous
      }
      lappend xs [microns [lindex [$inst getLocation] 0]]
      incr link
    }
    [[block] findBTerm "scan_out\[$chain\]"] connect $previous
    puts $out [format "chain %2d: %3d flops, x %6.1f to %6.1f um, first %s, last %s" $chain [llength $members] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  close $out

  # Buffers that repair had put on the old links now drive nothing.
  set removed 0
  while {[llength $old_nets]} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && ![string match SDF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$input ne "NULL"} {
        lappend old_nets $input
      }
      odb::dbNet_destroy $net
    } elseif {[string match scan_link_* [$net getName]] || $driver eq ""} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan by clock: [llength $flops] flops in $chains chains of at most $per_chain, $removed link buffers removed"
}
