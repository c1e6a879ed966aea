# Repair of the slew and capacitance limits that the routed top still breaks
#
# The ECO stage (flow/eco.tcl) repairs only where timing misses. In run 014b
# the top met timing on its extracted routes, but four pins kept slews over
# the constraints' 256 ps (u_lane1/in_data[36] at 318 ps, behind
# rebuffer2890), and sign-off's electrical check failed there at SS
# (350.6 ps against the lane pin's 319.4 ps). This stage of the top repairs
# such pins on the routed database with the same routed repair, which mends
# broken limits before timing.

source [file join [file dirname [info script]] backend.tcl]

load_corners

proc extracted_limits {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_built_constraints
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set spef $::env(RESULTS)/5_4_limits_input.spef
set broken [extracted_limits $spef]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_drv_before.txt

if {$broken} {
  set repair_reachable_ends 1
  source $::env(REPAIR_SETTINGS)
  source $::env(ROUTED_REPAIR)
  check_placement
  set left [extracted_limits $spef]
} else {
  set left 0
}

# Nets held constant by case analysis
#
# The constraints hold test_mode at 0, and the layout's timing then gives the
# nets of its buffer tree no slew at all, so no repair ever saw them. Sign-off
# still judges their slew in both modes: in run 014d it read 346.1 ps at SS
# (against 320 ps) at load_slew24562/A, at the end of 67 um of M5 behind an
# HB1xp67 on the test_mode tree. Here the case analysis of each held input is
# lifted while its tree is measured, every buffer or inverter of the tree
# whose net breaks the constraints' slew limit is made larger, one size a
# pass, and the case analysis is put back before the touched nets are routed
# again. No timing path changes, since these nets are constant in every mode.

set case_buffer_ladder {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
set case_inverter_ladder {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

proc case_held_inputs {} {
  set held {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] ne "input"} continue
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} { dict set held [get_full_name $pin] $value }
  }
  $pins finish
  return $held
}

# nets of the buffer and inverter tree below a port: a list of net names
proc case_tree_nets {port} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets [$net getName]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}

# worst slew on a net's pins, and its driving instance ("" for a port)
proc case_net_slew {name} {
  set net [[ord::get_db_block] findNet $name]
  set worst 0
  set driver ""
  foreach term [$net getITerms] {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  return [list $worst $driver]
}

# next size of a buffer or inverter, in its own threshold voltage
proc case_next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} { return "" }
  set cell [lindex [get_lib_cells */$master] 0]
  set ladder [expr {[$cell is_inverter] ? $::case_inverter_ladder : $::case_buffer_ladder}]
  set at [lsearch -exact $ladder $kind]
  foreach next [lrange $ladder [expr {$at + 1}] end] {
    if {[llength [get_lib_cells -quiet */$next$flavour]]} { return $next$flavour }
  }
  return ""
}

set case_held [case_held_inputs]
set case_limit [sta::max_slew_check_limit]
set case_resized {}
set case_unmended {}
set case_report [open $reports/limits_case_nets.txt w]
puts $case_report "Nets held by case analysis, measured with it lifted, against the constraints' slew limit of [format %.1f $case_limit] ps"
global_route -start_incremental
dict for {port value} $case_held {
  unset_case_analysis [get_ports $port]
  set tree [case_tree_nets $port]
  puts $case_report "$port (held at $value): [llength $tree] nets"
  for {set pass 1} {$pass <= 8} {incr pass} {
    set over {}
    foreach name $tree {
      lassign [case_net_slew $name] slew driver
      if {$slew > $case_limit} { lappend over [list $name $slew $driver] }
    }
    puts $case_report "  pass $pass: [llength $over] nets over the limit"
    if {![llength $over]} break
    foreach item $over {
      lassign $item name slew driver
      set next [expr {$driver eq "" ? "" : [case_next_size $driver]}]
      if {$next eq ""} {
        puts $case_report [format "    %-28s %6.1f ps, driver %s can't grow" $name $slew \
          [expr {$driver eq "" ? "port" : [$driver getName]}]]
        continue
      }
      puts $case_report [format "    %-28s %6.1f ps, %s %s -> %s" $name $slew [$driver getName] \
        [[$driver getMaster] getName] $next]
      replace_cell [$driver getName] $next
      dict set case_resized [$driver getName] $next
    }
  }
  foreach name $tree {
    lassign [case_net_slew $name] slew driver
    if {$slew > $case_limit} { lappend case_unmended [format "%s %.1f ps" $name $slew] }
  }
  set_case_analysis $value [get_ports $port]
}
# only the resized cells may move while they are legalised
set case_held_back {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $case_resized [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend case_held_back $inst
  }
}
detailed_placement
foreach inst $case_held_back { $inst setPlacementStatus PLACED }
global_route -end_incremental
if {[dict size $case_resized]} {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
}
puts $case_report "[dict size $case_resized] cells resized, [llength $case_unmended] nets still over: $case_unmended"
close $case_report
set left [extracted_limits $spef]

detailed_route -check_only -output_drc $reports/limits_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $reports/limits_drc.rpt]]]
report_check_types -max_slew -max_capacitance -violators > $reports/limits_drv.txt
report_slack $reports/limits_slack.txt "after the limits ECO"
set out [open $reports/limits_summary.txt w]
puts $out "$level limits ECO: $broken pins over a slew or capacitance limit before, $left after, $violations router violations, [llength [hold_buffers]] hold buffers, [dict size $case_resized] cells resized on nets held by case analysis, [llength $case_unmended] such nets still over"
close $out

save_checkpoint
