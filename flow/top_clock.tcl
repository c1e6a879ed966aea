# Clock arrivals of the top: its registers by clock, and the partitions'
# clock pins with the latency behind them

# Mean, earliest and latest register of a partition behind its clock pin at
# a corner, in ps, from the reports written with its routed views
proc partition_latency {level corner} {
  foreach file $::env(CLOCK_PORT_LATENCY) {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    foreach line $lines {
      if {[regexp {^(\S+)\s+(\S+)\s+registers mean\s+([-0-9.]+) ps \(\s*([-0-9.]+) to\s+([-0-9.]+)\)} $line \
             -> name at mean low high] && $name eq $level && $at eq $corner} {
        return [list $mean $low $high]
      }
    }
  }
  error "no clock-port latency of $level at $corner in $::env(CLOCK_PORT_LATENCY)"
}

# A session with one corner names no scene.
proc scene {corner} {
  return [expr {[info exists ::env(CORNER)] ? "" : $corner}]
}

proc partition_arrival {inst corner} {
  return [lindex [clock_arrival "[$inst getName]/$::partition_clock_pin" [scene $corner]] 0]
}

# Register clock pins of a clock and their mid arrivals in ps, as the port
# budgets count them (the constraints' helper), at the named corner or the
# session's only one
proc register_arrivals {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] == 1} {
    return [lindex $found 1]
  }
  return [dict get $found $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that take or give port data, by clock pin name: those that an
# input reaches and those that drive an output, the clock, the resets and the
# test controls that the functional mode holds left out
proc port_register_pins {} {
  set pins {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $::non_data_ports} {
      lappend inputs $port
    }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

# Registers that divide a clock tap the tree early on purpose, so they count
# for the mean as the constraints count it, but not for the skew.
proc divider_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# Arrivals at each corner: the top's registers by clock, those on port paths
# against their clock's mean, each partition's clock pin and its registers
# behind it, and the spread of all registers across the hierarchy.
proc report_top_clock {file corners} {
  set port_pins [port_register_pins]
  set dividers [divider_pins]
  set out [open $file w]
  set summary {}
  foreach corner $corners {
    puts $out "$corner, mid arrivals in ps"
    puts $out [format "  %-26s %6s %8s %8s %8s %8s %12s" registers count min mean max skew "port worst"]
    # The mean counts every register, dividers too; min, max and skew leave
    # the dividers out, and the port column is the worst register on a port
    # path against the mean.
    set lows {}
    set highs {}
    # the clock with the most registers first
    set arrivals {}
    set ranked {}
    foreach clock [all_clocks] {
      set times [register_arrivals [get_name $clock] $corner]
      if {![dict size $times]} {
        continue
      }
      dict set arrivals [get_name $clock] $times
      lappend ranked [list [get_name $clock] [dict size $times]]
    }
    set clocks [lmap entry [lsort -integer -decreasing -index 1 $ranked] {lindex $entry 0}]
    foreach clock $clocks {
      set times [dict get $arrivals $clock]
      set average [mean [dict values $times]]
      set values {}
      set worst 0.0
      dict for {pin time} $times {
        set name [get_full_name $pin]
        if {$name ni $dividers} {
          lappend values $time
        }
        if {$name in $port_pins} {
          set worst [expr {max($worst, abs($time - $average))}]
        }
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lows $low
      lappend highs $high
      dict set summary $corner $clock [list $low $average $high]
      puts $out [format "  %-26s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $clock [llength $values] $low $average $high \
        [expr {$high - $low}] $worst]
    }
    foreach pin $dividers {
      puts $out [format "  %-26s %6s %8s %8.1f" "divider" "" "" [lindex [clock_arrival $pin [scene $corner]] 0]]
    }

    set core_mean [lindex [dict get $summary $corner [lindex $clocks 0]] 1]
    puts $out [format "  %-26s %8s %8s %8s %8s %8s %10s" "partition clock pin" arrival latency sum earliest latest "sum - top"]
    foreach inst [macros] {
      set level [[$inst getMaster] getName]
      set arrival [partition_arrival $inst $corner]
      lassign [partition_latency $level $corner] latency earliest latest
      lappend lows [expr {$arrival + $earliest}]
      lappend highs [expr {$arrival + $latest}]
      dict set summary $corner [$inst getName] [list $arrival $latency]
      puts $out [format "  %-26s %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" [$inst getName] $arrival $latency \
        [expr {$arrival + $latency}] [expr {$arrival + $earliest}] [expr {$arrival + $latest}] \
        [expr {$arrival + $latency - $core_mean}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    dict set summary $corner spread $spread
    puts $out [format "  registers of the top and the partitions: %.1f to %.1f ps, spread %.1f ps\n" \
      [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $spread]
  }
  close $out
  return $summary
}
