# Clock tree, insertion delay, skew and hold of a routed level at one corner
# in one mode, in a session of its own

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] top_clock.tcl]

load_checkpoint
read_spef $::env(SPEF)
read_built_constraints

set corner $::env(CORNER)
set mode [lindex [split [file tail $::env(SDC)] .] 1]
set output $::env(OUTPUT)
set folder [file dirname $output]

proc statistics {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high \
    [expr {$high - $low}]]
}

proc row {label values} {
  lassign [statistics $values] count low mean high skew
  if {!$count} {
    return [format "  %-30s %6d" $label 0]
  }
  return [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew]
}

proc header {} {
  return [format "  %-30s %6s %8s %8s %8s %8s" sinks count min mean max skew]
}

# Register clock pins of a clock and their mid arrivals in ps: rising-edge
# registers, with macros, clock gates and the registers that divide a clock
# left out
proc register_times {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    return {}
  }
  set dividers [divider_pins]
  set times {}
  dict for {pin time} [lindex $found 1] {
    set name [get_full_name $pin]
    set inst [[block] findInst [file dirname $name]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $name ni $dividers} {
      dict set times $pin $time
    }
  }
  return $times
}

# A cell belongs to a clock's tree when that clock arrives at one of its
# outputs, so a mux that the mode holds to its other input ends the walk.
proc carries_clock {inst clock} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[string first "($clock " $text] >= 0} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# first part of an instance name, the module of the level that holds it
proc module_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> head]} {
    return $head
  }
  return "(own)"
}

# Classes of path by the module of the cells at the end. Scan chains and port
# paths are found by pin and by query before the module counts.
set module_classes {
  fre_top {
    u_receiver stations u_channel stations u_output stations u_sequencer sequencer
    u_registers "register file" u_status "register file" u_weight_commit "register file"
    u_tile_params "tile parameters" u_clock_reset "clock and reset"
    u_lane0 "partition pins" u_lane1 "partition pins" u_lane2 "partition pins" u_lane3 "partition pins"
    u_combine "partition pins"
  }
  fre_lane {
    u_transform transform u_rotator rotator u_accumulator accumulator u_schedule schedule
    u_corner_turn "corner turn" u_tile_banks "tile banks"
  }
  fre_combine {
    u_accumulate accumulate u_inverse inverse u_output output u_schedule schedule
  }
}

# Endpoints that a data input port reaches, and the registers that drive an
# output port; ports held constant by the mode reach nothing.
set port_reached {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_reached [get_full_name $pin] 1
}
set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    continue
  }
  set clock_pin [get_pins -quiet [file dirname $name]/CLK]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}

proc endpoint_class {name} {
  set pin [lindex [split $name /] end]
  if {$pin in {SI scan_in} || [string match scan_in* $pin] || [string match scan_out* $name]} {
    return "scan chains"
  }
  if {[dict exists $::port_reached $name] || ![string match */* $name]} {
    return "port paths"
  }
  set module [module_of $name]
  if {[dict exists $::module_classes $::level $module]} {
    return [dict get $::module_classes $::level $module]
  }
  return $module
}

# every end that hold checks, once: register and macro data pins, partition
# pins and output ports
proc hold_endpoints {} {
  set found {}
  foreach pin [all_registers -data_pins] {
    dict set found [get_full_name $pin] $pin
  }
  foreach inst [macros] {
    foreach pin [get_pins -quiet -of_objects [get_cells [list [$inst getName]]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  foreach port [all_outputs] {
    dict set found [get_full_name $port] $port
  }
  return $found
}

set out [open $output w]
puts $out "$level, $mode mode, $corner corner: $::env(INPUT), $::env(SPEF)"
puts $out ""

# insertion delay
set clocks {}
foreach clock [all_clocks] {
  set times [register_times [get_name $clock]]
  if {[dict size $times]} {
    lappend clocks [list [get_name $clock] [dict size $times] $times]
  }
}
if {![llength $clocks]} {
  error "no clock of [file tail $::env(SDC)] reaches a register"
}
set clocks [lsort -integer -decreasing -index 1 $clocks]
set main_clock [lindex $clocks 0 0]

puts $out "Insertion delay, mid arrival in ps"
puts $out [header]
set everything {}
foreach entry $clocks {
  lassign $entry clock count times
  puts $out [row "$clock registers" [dict values $times]]
  lappend everything {*}[dict values $times]
}

if {$level ne "fre_top"} {
  set srams {}
  foreach pin [clock_sinks] {
    if {[string match "*/$sram_clock_pin" $pin]} {
      lappend srams [lindex [clock_arrival $pin ""] 0]
    }
  }
  puts $out [row "$main_clock SRAM clock pins" $srams]
  lappend everything {*}$srams
  puts $out [row "all, skew in the partition" $everything]
} else {
  foreach pin [divider_pins] {
    puts $out [format "  %-30s %6s %8.1f ps, left out above" "divider" "" [lindex [clock_arrival $pin ""] 0]]
  }

  # Port registers against their clock's mean, which counts every register.
  # In the shift mode scan_en reaches every register, so only the functional
  # mode, whose port budgets count from that mean, is reported.
  if {$mode eq "func"} {
    puts $out ""
    puts $out "Port registers, mid arrival in ps, and the worst off its clock's mean"
    puts $out [header]
    foreach entry $clocks {
      lassign $entry clock count times
      set mean [lindex [statistics [dict values $times]] 2]
      set ported {}
      set worst 0.0
      set worst_pin ""
      dict for {pin time} $times {
        set name [get_full_name $pin]
        if {[dict exists $port_registers $name]} {
          lappend ported $time
          if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $name
          }
        }
      }
      puts $out [row "$clock port registers" $ported]
      if {[llength $ported]} {
        puts $out [format "  %-30s %6s %8.1f ps off the mean of %.1f ps at %s" "" "" $worst $mean $worst_pin]
      }
    }
  }

  # partition clock pins and the registers behind them
  set core_mean [lindex [statistics [dict values [lindex $clocks 0 2]]] 2]
  puts $out ""
  puts $out [format "%-32s %8s %8s %8s %10s" "Partition clock pins, in ps" arrival latency sum "sum - top"]
  set lows [list [lindex [statistics $everything] 1]]
  set highs [list [lindex [statistics $everything] 3]]
  foreach inst [macros] {
    set arrival [partition_arrival $inst $corner]
    lassign [partition_latency [[$inst getMaster] getName] $corner] latency earliest latest
    lappend lows [expr {$arrival + $earliest}]
    lappend highs [expr {$arrival + $latest}]
    puts $out [format "  %-30s %8.1f %8.1f %8.1f %10.1f" [$inst getName] $arrival $latency [expr {$arrival + $latency}] \
      [expr {$arrival + $latency - $core_mean}]]
  }
  puts $out [format "  registers of the top and behind the partition pins: %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
}

# slack
puts $out ""
puts $out [format "Slack: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# hold slack by class of end
set classes {}
dict for {name pin} [hold_endpoints] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  set class [endpoint_class $name]
  dict lappend classes $class [list $slack $name]
}
if {![dict size $classes]} {
  error "no end has a hold check"
}
puts $out [format "  %-22s %7s %9s %8s %8s  %s" "hold, ends by class" ends worst failing "< 10 ps" "worst end"]
foreach class [lsort [dict keys $classes]] {
  set records [lsort -real -index 0 [dict get $classes $class]]
  set failing 0
  set narrow 0
  foreach record $records {
    if {[lindex $record 0] < 0} {
      incr failing
    }
    if {[lindex $record 0] < 10} {
      incr narrow
    }
  }
  puts $out [format "  %-22s %7d %9.1f %8d %8d  %s" $class [llength $records] [lindex $records 0 0] $failing $narrow \
    [lindex $records 0 1]]
}
puts $out ""

report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $folder/${mode}_${corner}_hold_paths.txt

# tree as built, in the functional mode
# Each clock is walked from its source through the cells whose outputs carry
# a clock; a cell's stage is its count of such cells from the source, itself
# included. The walk of the port clock stops at the source of a generated
# clock, whose tree is walked on its own.
proc walk_tree {clock source_net stop_insts} {
  set stage_of {}
  set sinks {}
  set pending [list [list $source_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net stage
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[dict exists $stage_of $name]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master] || $name in $stop_insts || ![carries_clock $inst $clock]} {
        lappend sinks [list $pin $stage [$net getName]]
        continue
      }
      dict set stage_of $name [expr {$stage + 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$stage + 1}]]
        }
      }
    }
  }
  return [list $stage_of $sinks]
}

proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![catch {clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" ""} found]} {
        return [lindex $found 0]
      }
    }
  }
  return ""
}

proc write_tree {out clock source source_net stop_insts} {
  lassign [walk_tree $clock $source_net $stop_insts] stage_of sinks
  puts $out "$clock from $source: [dict size $stage_of] tree cells, [llength $sinks] sinks"
  puts $out [format "  %5s %6s %8s %8s %8s  %s" stage cells arrival flops macros masters]
  set stages {}
  dict for {name stage} $stage_of {
    dict lappend stages $stage $name
  }
  set counted {}
  foreach sink $sinks {
    lassign $sink pin stage
    set inst [[block] findInst [join [lrange [split $pin /] 0 end-1] /]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : [is_register [$inst getMaster]] ? "flops" : "other"}]
    dict incr counted "$stage $kind"
  }
  set deepest [tcl::mathfunc::max 0 {*}[dict keys $stages]]
  for {set stage 0} {$stage <= $deepest} {incr stage} {
    set names [expr {[dict exists $stages $stage] ? [dict get $stages $stage] : {}}]
    set flops [expr {[dict exists $counted "$stage flops"] ? [dict get $counted "$stage flops"] : 0}]
    set blocks [expr {[dict exists $counted "$stage macros"] ? [dict get $counted "$stage macros"] : 0}]
    if {$stage == 0 && !$flops && !$blocks} {
      continue
    }
    set masters {}
    set arrivals {}
    foreach name $names {
      set inst [[block] findInst $name]
      dict incr masters [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
      set arrival [output_arrival $inst]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set text [join [lmap {master count} [lsort -stride 2 $masters] {format "%s %d" $master $count}] ", "]
    set mean [expr {[llength $arrivals] ? [format %.1f [lindex [statistics $arrivals] 2]] : "-"}]
    puts $out [format "  %5d %6d %8s %8d %8d  %s" $stage [llength $names] $mean $flops $blocks $text]
  }
  return [list $stage_of $sinks]
}

if {$mode eq "func"} {
  set tree_file [open $folder/tree_$corner.txt w]
  puts $tree_file "Clock tree of $level at $corner, as built; stage counts the clock cells from the source,\
 arrival is the mean at their outputs in ps, and flops and macros hang on the outputs of that stage"

  # the port clock, and any generated clock from its own source
  set port_net [[[block] findBTerm $clock_port] getNet]
  set generated {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set inst [[block] findInst [join [lrange [split $name /] 0 end-1] /]]
        lappend generated [list [get_name $clock] $inst $name]
      }
    }
  }
  set stops [lmap entry $generated {[lindex $entry 1] getName}]
  lassign [write_tree $tree_file $main_clock "port $clock_port" $port_net $stops] stage_of sinks
  set trees [list $stage_of]
  set all_sinks $sinks
  foreach entry $generated {
    lassign $entry clock inst source
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    puts $tree_file ""
    lassign [write_tree $tree_file $clock $source $net {}] stage_of sinks
    lappend trees $stage_of
    lappend all_sinks {*}$sinks
  }
  puts $tree_file ""

  set stage_of_all {}
  foreach tree $trees {
    set stage_of_all [dict merge $stage_of_all $tree]
  }

  # clock gates by stage
  set gates {}
  dict for {name stage} $stage_of_all {
    if {[string match ICG* [[[[block] findInst $name] getMaster] getName]]} {
      dict incr gates $stage
    }
  }
  puts $tree_file "clock gates by stage: [join [lmap {stage count} [lsort -integer -stride 2 $gates] {format "%d at %d" $count $stage}] {, }]"

  # the tree's own named cells: pads, spine, ribs, taps and SRAM leaves
  puts $tree_file ""
  puts $tree_file [format "  %-52s %-22s %5s %8s  %s" "named clock cell" master stage arrival "input net"]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    set name [$inst getName]
    if {![regexp {^(clock_|sram_clock_)} $name] || [regexp {^clock_path_data} $name]} {
      continue
    }
    set stage [expr {[dict exists $stage_of_all $name] ? [dict get $stage_of_all $name] : "-"}]
    set arrival [output_arrival $inst]
    set input [[$inst findITerm A] getNet]
    puts $tree_file [format "  %-52s %-22s %5s %8s  %s" $name [[$inst getMaster] getName] $stage \
      [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}] [expr {$input eq "NULL" ? "-" : [$input getName]}]]
  }

  # macros and partitions: where their clock pins hang
  puts $tree_file ""
  puts $tree_file [format "  %-56s %-22s %-24s %5s %8s" "macro clock pin" net driver stage arrival]
  foreach sink [lsort -index 0 $all_sinks] {
    lassign $sink pin stage net
    set inst [[block] findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set driver [[[block] findNet $net] getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    puts $tree_file [format "  %-56s %-22s %-24s %5d %8.1f" $pin $net $driver_name $stage \
      [lindex [clock_arrival $pin ""] 0]]
  }

  # registers that the walk met on data pins or as generated clock sources
  foreach sink $all_sinks {
    lassign $sink pin stage net
    set inst [[block] findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {![[$inst getMaster] isBlock] && ![is_register [$inst getMaster]]} {
      puts $tree_file [format "  other sink %s at stage %d on %s" $pin $stage $net]
    }
  }
  close $tree_file
}

# hold buffers, once a level, in the functional mode at SS
# Repair names its hold buffers hold<N>; the top's own chains for the ends
# that repair leaves are hold_chain<N>, and the divider's data loads sit
# behind clock_path_data. Each buffer takes the class of the ends that its
# output reaches through logic (most of them, at most 64 looked at).
proc standard_cell_area {} {
  set total 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set total [expr {$total + [cell_area $master]}]
  }
  return $total
}

proc cell_area {master} {
  set name [$master getName]
  if {![info exists ::area_of($name)]} {
    set ::area_of($name) [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  return $::area_of($name)
}

proc reached_ends {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending] && [llength $ends] < 64} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]]} {
          lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend pending $load
        }
      }
    }
  }
  return $ends
}

if {$mode eq "func" && $corner eq "slow"} {
  set die [[block] getDieArea]
  set columns {west middle east}
  set rows {south middle north}
  set own_area [standard_cell_area]
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[regexp {^(hold[0-9]+|hold_chain|clock_path_data)} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set by_class {}
  set kinds {}
  set masters {}
  foreach inst $buffers {
    set counts {}
    foreach end [reached_ends $inst] {
      dict incr counts [endpoint_class $end]
    }
    set class unreached
    set most 0
    foreach {name count} $counts {
      if {$count > $most} {
        set class $name
        set most $count
      }
    }
    lassign [$inst getLocation] x y
    set column [lindex $columns [expr {min(2, 3 * ($x - [$die xMin]) / [$die dx])}]]
    set row [lindex $rows [expr {min(2, 3 * ($y - [$die yMin]) / [$die dy])}]]
    set area [cell_area [$inst getMaster]]
    dict lappend by_class $class [list "$row $column" $area]
    regexp {^(hold_chain|clock_path_data|hold)} [$inst getName] -> kind
    dict incr kinds $kind
    dict incr masters [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
  }

  set hold_file [open $folder/hold_buffers.txt w]
  puts $hold_file [format "Hold buffers of %s: %d cells of %.1f um2 (Liberty area), %.2f%% of %.1f um2 of standard cells" \
    $level [llength $buffers] [tcl::mathop::+ 0.0 {*}[lmap inst $buffers {cell_area [$inst getMaster]}]] \
    [expr {100.0 * [tcl::mathop::+ 0.0 {*}[lmap inst $buffers {cell_area [$inst getMaster]}]] / $own_area}] $own_area]
  set regions {}
  foreach row [lreverse $rows] {
    foreach column $columns {
      lappend regions "$row $column"
    }
  }
  puts $hold_file [format "  %-18s %6s %8s %6s  %s" class cells um2 share \
    "cells by ninth of the die: [join [lmap region $regions {string map {"middle middle" centre} $region}] {, }]"]
  foreach class [lsort [dict keys $by_class]] {
    set records [dict get $by_class $class]
    set area [tcl::mathop::+ 0.0 {*}[lmap record $records {lindex $record 1}]]
    set placed {}
    foreach record $records {
      dict incr placed [lindex $record 0]
    }
    set counts [lmap region $regions {expr {[dict exists $placed $region] ? [dict get $placed $region] : 0}}]
    puts $hold_file [format "  %-18s %6d %8.1f %5.2f%%  %s" $class [llength $records] $area [expr {100.0 * $area / $own_area}] \
      [join $counts " "]]
  }
  puts $hold_file ""
  puts $hold_file "by name: [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] {, }]"
  puts $hold_file "by master: [join [lmap {master count} [lsort -stride 2 $masters] {format "%s %d" $master $count}] {, }]"
  close $hold_file
}

close $out
