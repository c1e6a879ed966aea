# Flat timing of the top with every partition copy in place, at one corner in one mode

set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set output $::env(OUTPUT)
set spefs [dict create {*}[string map {= " "} $::env(SPEFS)]]
set defs [dict create {*}[string map {= " "} $::env(DEFS)]]
file mkdir $output

# The specification's limits, in ps. Insertion delay is judged at SS and skew
# at SS and FF, in both modes. While the chains shift, the port clock reaches
# every register through the core clock's tree and takes its limit.
set insertion_limits {clk_core 595 clk_ctrl 714 clk_shift 595}
set insertion_corners {slow}
set hierarchy_skew_limit 100
set partition_skew_limit 80
set skew_corners {slow fast}
set clock_modes {func shift}

# Partition port budgets outside the partition, in ps, as the partitions' port
# constraints set them in each mode; the rest of the cycle is the inside
# budget. Ports that the mode holds by case analysis are not timed.
set outside_budgets {
  func  {* 533}
  shift {scan_in 6000 scan_en 6000 scan_out 6000 * 533}
}
set held_ports {
  func  {scan_en test_mode}
  shift {test_mode}
}
set setup_uncertainty 27
set hold_uncertainty 8

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc listed {lists key} {
  return [expr {[dict exists $lists $key] ? [dict get $lists $key] : {}}]
}

proc ps {value} {
  return [format %.1f $value]
}

# The level that holds a pin or instance: the partition copy, or the top.
proc owner {name} {
  if {[regexp {^([^/]+)/} $name -> head] && [dict exists $::partitions $head]} {
    return $head
  }
  return top
}

# inputs
set missing {}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC) [dict values $defs]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
dict for {module spef} $spefs {
  if {$spef ne "none" && ![file exists $spef]} {
    lappend missing "$spef (parasitics of $module)"
  }
}
if {[llength $missing]} {
  fail "missing input: [join $missing {, }]"
}

# A SPEF names its design in the header; one of another level would leave
# most nets unannotated.
proc spef_design {file} {
  set in [open $file r]
  set design ""
  for {set line 0} {$line < 50 && [gets $in text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $in
  return $design
}
dict for {module spef} $spefs {
  if {$spef ne "none" && [spef_design $spef] ne $module} {
    fail "$spef is the SPEF of '[spef_design $spef]', not of $module"
  }
}

# libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
with_output_to_variable link_log {link_design -hier $top}
puts $link_log

# Only the physical cells (taps and fill) may stay empty boxes; any other cell
# without a model would drop its paths.
foreach line [split $link_log \n] {
  if {[regexp {STA-0198.*: (\S+) is neither a module nor a library cell} $line -> cell]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    fail "cell $cell has no timing model and no module"
  }
}

# partition copies
set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    dict set partitions [get_full_name $inst] [get_property $inst ref_name]
  }
}
if {![dict size $partitions]} {
  fail "$top contains no partition; the partition netlists were not linked"
}
dict for {inst module} $partitions {
  if {![llength [get_cells -quiet $inst/*]]} {
    fail "$inst ($module) is empty"
  }
  if {![dict exists $spefs $module] || [dict get $spefs $module] eq "none"} {
    fail "no parasitics given for $module ($inst)"
  }
}
if {![dict exists $spefs $top]} {
  fail "no parasitics given for $top (name a SPEF, or none for an unextracted top)"
}
set top_extracted [expr {[dict get $spefs $top] ne "none"}]

# parasitics, each partition copy by its instance
if {$top_extracted} {
  read_spef [dict get $spefs $top]
}
dict for {inst module} $partitions {
  if {[catch {read_spef -path $inst [dict get $spefs $module]} message]} {
    fail "[dict get $spefs $module] does not fit $inst ($message, in the log above)"
  }
}

# annotation
# A driver whose net has no load (an unused adder output) has no wires to
# extract; it is counted apart. Without the top's SPEF, every net of the top
# and every net that crosses a partition edge is unannotated or partly so.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counted {unannotated "" partial ""}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
    dict lappend unannotated $section $pin
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
foreach section {unannotated partial} {
  if {[dict get $counted $section] eq ""} {
    fail "the parasitic annotation report has no count of $section drivers"
  }
  if {[llength [listed $unannotated $section]] != [dict get $counted $section]} {
    fail "the parasitic annotation report lists [llength [listed $unannotated $section]] $section drivers, not [dict get $counted $section]"
  }
}
# A pin counts itself among the pins of its net, a port does not.
proc no_loads {name} {
  set object [get_pins -quiet $name]
  set own 1
  if {$object eq ""} {
    set object [get_ports -quiet $name]
    set own 0
  }
  if {$object eq ""} {
    fail "the parasitic annotation report names $name, which is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $object]
  return [expr {$net eq "" || [llength [get_pins -of_objects $net]] <= $own}]
}

set annotation_rows {}
set dangling 0
set missed_annotation {}
foreach section {unannotated partial} {
  foreach name [listed $unannotated $section] {
    set level [owner $name]
    if {$section eq "unannotated" && [no_loads $name]} {
      incr dangling
      continue
    }
    dict incr annotation_rows "$level $section"
    if {$top_extracted || ($level ne "top" && $section eq "unannotated")} {
      lappend missed_annotation "$section $name"
    }
  }
}
set out [open $output/annotation.txt w]
puts $out $annotation
close $out

# constraints
# The SRAMs have only a typical view, so the partitions' constraints derate
# them by 10%. The top's constraints reach no SRAM, and the derate is set here.
set ::clock_tree_built 1

# I/O reference
# The top's constraints take each port budget's reference from at_mean_arrival,
# the register nearest the mean clock arrival. Here that mean would include the
# partitions' registers, which the top's own sign-off sees inside macros. The
# procedure is therefore replaced, each time the constraints load it, by one
# that takes the same choice over the top's own registers.
set references {}
proc top_reference {clock} {
  set clock [get_name [lindex [get_clocks $clock] 0]]
  if {[dict exists $::references $clock]} {
    return [list -clock $clock -reference_pin [get_pins [lindex [dict get $::references $clock] 0]]]
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[owner $name] ne "top" || [get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    # all_registers also lists the registers of a clock generated from this one
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[string first "($clock ^)" $text] < 0} {
      continue
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "unparsed clock arrival of '$clock' at $name for the I/O reference: $text"
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    fail "no register of the top is clocked by $clock, so its port budgets have no reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {name time} $arrivals {list [expr {abs($time - $mean)}] $name $time}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name time
  dict set ::references $clock [list $name $time $mean [dict size $arrivals]]
  return [list -clock $clock -reference_pin [get_pins $name]]
}
set reference_body {top_reference $clock}
proc replace_reference {command code result operation} {
  if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne $::reference_body} {
    proc ::at_mean_arrival {clock} $::reference_body
  }
}
trace add execution source leave replace_reference
read_sdc $::env(SDC)
trace remove execution source leave replace_reference
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![finite $value]} {
    fail "no slack was found ($setup_wns, $hold_wns): nothing is timed"
  }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $output/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $output/hold_paths.txt

# slack by level, over register and SRAM data pins and the top's outputs
set regions [concat top [dict keys $partitions]]
foreach region $regions {
  foreach side {max min} {
    set worst($region,$side) 1e30
    set worst_pin($region,$side) ""
    set failing($region,$side) 0
  }
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set region [owner [get_full_name $pin]]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![finite $slack]} {
      continue
    }
    if {$slack < $worst($region,$side)} {
      set worst($region,$side) $slack
      set worst_pin($region,$side) [get_full_name $pin]
    }
    if {$slack < 0} {
      incr failing($region,$side)
    }
  }
}
set out [open $output/slack_by_level.txt w]
puts $out [format "%-10s %10s %8s %-60s %10s %8s %s" level setup failing "worst setup end" hold failing "worst hold end"]
foreach region $regions {
  set row [list $region]
  foreach side {max min} {
    if {$worst_pin($region,$side) eq ""} {
      lappend row - 0 -
    } else {
      lappend row [ps $worst($region,$side)] $failing($region,$side) $worst_pin($region,$side)
    }
  }
  puts $out [format "%-10s %10s %8s %-60s %10s %8s %s" {*}$row]
}
close $out

# clock arrivals at every register and SRAM clock pin
# Each sink keeps the rising arrival of each clock that reaches it, early and
# late, and their mean; the report prints '(CLOCK ^) r EARLY:LATE f ...'.
# A register that makes a generated clock (the divider) taps the tree early
# on purpose, so it is listed apart and not counted in skew or insertion.
# The registers named as clock generators (CLOCK_GENERATORS, by instance)
# are listed apart. In the functional mode every register behind a generated
# clock must be named. The shift mode makes no generated clock, and a named
# register that is a scan flop then shifts with the chains and counts.
set generators {}
if {[info exists ::env(CLOCK_GENERATORS)]} {
  set generators $::env(CLOCK_GENERATORS)
}
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $generators} {
          fail "$name makes [get_name $clock] but is not named in CLOCK_GENERATORS"
        }
      }
    }
  }
}
foreach name $generators {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    fail "clock generator $name not found"
  }
  if {$mode eq "shift" && [string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend dividers [get_full_name $pin]
    }
  }
}

set sinks {}
set divider_arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram_* $cell]} {
    set kind sram
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind flop
  } else {
    continue
  }
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found 0
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    set record [list [owner $name] $kind $early $late [expr {($early + $late) / 2.0}]]
    if {$name in $dividers} {
      dict set divider_arrivals $name $clock $record
    } else {
      dict set sinks $clock $name $record
    }
    set found 1
  }
  if {!$found} {
    if {[string match "*\\^*" $text]} {
      fail "unparsed clock arrival at $name: $text"
    }
    lappend unclocked $name
  }
}

# the top's port registers: those that an input port reaches, or that drive
# an output port, each by its clock pin
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[regsub {\[\d+\]$} [get_full_name $port] ""] ni [dict get $held_ports $mode]} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  if {[owner [get_full_name $pin]] eq "top" && ![get_property $pin is_port]} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} {
        dict set port_registers [get_full_name $other] 1
      }
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock] && [owner [get_full_name $pin]] eq "top"} {
    dict set port_registers [get_full_name $pin] 1
  }
}

# spread of mid arrivals over a set of sinks: count low mean high skew earliest latest
proc spread {records} {
  set mids [lmap record $records {lindex $record 4}]
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  set earliest [tcl::mathfunc::min {*}[lmap record $records {lindex $record 2}]]
  set latest [tcl::mathfunc::max {*}[lmap record $records {lindex $record 3}]]
  return [list [llength $mids] $low [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $high [expr {$high - $low}] \
    $earliest $latest]
}

proc select {clocks regions kinds} {
  set records {}
  dict for {clock pins} $::sinks {
    if {$clock ni $clocks} {
      continue
    }
    dict for {pin record} $pins {
      if {[lindex $record 0] in $regions && [lindex $record 1] in $kinds} {
        lappend records $record
      }
    }
  }
  return $records
}

set clocks [dict keys $sinks]
if {![llength $clocks]} {
  fail "no register or SRAM clock pin has a rising clock arrival"
}
set out [open $output/clock.txt w]
puts $out [format "%-9s %-10s %-6s %6s %8s %8s %8s %8s %8s %8s" clock level sinks count min mean max skew earliest latest]
foreach clock $clocks {
  foreach region [concat $regions all] {
    set chosen [expr {$region eq "all" ? $regions : [list $region]}]
    foreach kind {flop sram both} {
      set kinds [expr {$kind eq "both" ? {flop sram} : [list $kind]}]
      set records [select [list $clock] $chosen $kinds]
      if {![llength $records] || ($kind eq "both" && ![llength [select [list $clock] $chosen sram]])} {
        continue
      }
      lassign [spread $records] count low mean high skew earliest latest
      puts $out [format "%-9s %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $region $kind $count \
        $low $mean $high $skew $earliest $latest]
    }
  }
}
set records [select $clocks $regions {flop sram}]
lassign [spread $records] count low mean high hierarchy_skew earliest latest
puts $out [format "%-9s %-10s %-6s %6d %8.1f %8s %8.1f %8.1f %8.1f %8.1f" every all both $count $low "" $high \
  $hierarchy_skew $earliest $latest]
puts $out "\nearliest and latest sinks, mid arrival in ps"
set ranked {}
dict for {clock pins} $sinks {
  dict for {pin record} $pins {
    lappend ranked [list [lindex $record 4] $clock $pin]
  }
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
  lassign $entry mid clock pin
  puts $out [format "  %-9s %-70s %8.1f" $clock $pin $mid]
}
puts $out "\nregisters that make a clock, left out above"
dict for {pin arrivals} $divider_arrivals {
  dict for {clock record} $arrivals {
    puts $out [format "  %-9s %-70s %8.1f" $clock $pin [lindex $record 4]]
  }
}
puts $out "\nSRAM clock pins, mid arrival in ps"
foreach clock $clocks {
  dict for {pin record} [dict get $sinks $clock] {
    if {[lindex $record 1] eq "sram"} {
      puts $out [format "  %-9s %-70s %8.1f" $clock $pin [lindex $record 4]]
    }
  }
}
if {[llength $unclocked]} {
  puts $out "\nclock pins without a rising clock edge"
  foreach pin $unclocked {
    puts $out "  $pin"
  }
}
close $out

# partition port budgets
# The edge of a partition is taken at its own cells next to the port: the
# loads of an input and the driver of an output. The short wire between such a
# cell and the partition pin therefore counts on the top's side. Each side's
# slack is against the mean clock arrival at the copy's registers, the
# reference of the partition's port constraints, and the two add up to the
# flat slack through the port.
proc budget {port} {
  dict for {pattern value} [dict get $::outside_budgets $::mode] {
    if {[string match $pattern $port]} {
      return $value
    }
  }
}

proc pin_times {pins} {
  set times {}
  foreach property {arrival_max arrival_min required_max required_min} reduce {max min min max} {
    set values [lmap pin $pins {get_property $pin $property}]
    set values [lsearch -all -inline -not -regexp $values {INF}]
    if {![llength $values]} {
      return {}
    }
    lappend times [tcl::mathfunc::$reduce {*}$values]
  }
  return $times
}

set port_misses {}
set out [open $output/ports.txt w]
puts $out [format "%-10s %-20s %-4s %7s %9s %9s %9s %9s" copy port dir budget "out setup" "in setup" "out hold" "in hold"]
dict for {inst module} $partitions {
  set copy_clocks {}
  foreach clock $clocks {
    if {[llength [select [list $clock] [list $inst] flop]]} {
      lappend copy_clocks $clock
    }
  }
  if {[llength $copy_clocks] != 1} {
    fail "$inst has registers on [llength $copy_clocks] clocks ($copy_clocks); its port budgets need one"
  }
  set clock [lindex $copy_clocks 0]
  set period [get_property [get_clocks $clock] period]
  set mean [lindex [spread [select [list $clock] [list $inst] flop]] 2]
  foreach group {data scan} {
    foreach key {out_setup in_setup out_hold in_hold} {
      set copy_worst($inst,$group,$key) {1e30 ""}
      set copy_short($inst,$group,$key) 0
    }
  }
  foreach hpin [get_pins -of_objects [get_cells $inst]] {
    set port [get_property $hpin name]
    set direction [get_property $hpin direction]
    set base [regsub {\[\d+\]$} $port ""]
    if {$direction eq "input"} {
      set near [get_fanout -from $hpin -pin_levels 1]
    } else {
      set near [get_fanin -to $hpin -pin_levels 1]
    }
    set edge {}
    foreach pin $near {
      if {[get_property $pin direction] eq $direction && ![get_property $pin is_hierarchical]
          && [owner [get_full_name $pin]] eq $inst} {
        lappend edge $pin
      }
    }
    if {![llength $edge]} {
      if {$direction eq "input"} {
        set far [get_fanin -to $hpin -pin_levels 1]
      } else {
        set far [get_fanout -from $hpin -pin_levels 1]
      }
      set side "in the top"
      foreach pin $far {
        if {[owner [get_full_name $pin]] ne $inst} {
          set side inside
        }
      }
      puts $out [format "%-10s %-20s %-4s %s" $inst $port [string range $direction 0 2] "open $side"]
      continue
    }
    if {[llength [concat {*}[lmap pin $edge {get_property $pin clocks}]]]} {
      continue
    }
    set times [pin_times $edge]
    if {![llength $times]} {
      puts $out [format "%-10s %-20s %-4s %s" $inst $port [string range $direction 0 2] "not timed"]
      if {$base ni [dict get $held_ports $mode]} {
        lappend port_misses "$inst/$port is not timed"
      }
      continue
    }
    lassign $times arrival_max arrival_min required_max required_min
    set outside [budget $base]
    if {$direction eq "input"} {
      set margin(out_setup) [expr {$mean + $outside - $arrival_max}]
      set margin(in_setup) [expr {$required_max - ($mean + $outside)}]
      set margin(out_hold) [expr {$arrival_min - $mean}]
      set margin(in_hold) [expr {$mean - $required_min}]
    } else {
      set required [expr {$period + $mean - $setup_uncertainty - $outside}]
      set margin(out_setup) [expr {$required_max - $required}]
      set margin(in_setup) [expr {$required - $arrival_max}]
      set margin(out_hold) [expr {$mean + $hold_uncertainty - $required_min}]
      set margin(in_hold) [expr {$arrival_min - ($mean + $hold_uncertainty)}]
    }
    puts $out [format "%-10s %-20s %-4s %7s %9.1f %9.1f %9.1f %9.1f" $inst $port [string range $direction 0 2] \
      $outside $margin(out_setup) $margin(in_setup) $margin(out_hold) $margin(in_hold)]
    set group [expr {[string match scan_* $base] ? "scan" : "data"}]
    foreach key {out_setup in_setup out_hold in_hold} {
      if {$margin($key) < [lindex $copy_worst($inst,$group,$key) 0]} {
        set copy_worst($inst,$group,$key) [list $margin($key) $port]
      }
      if {$margin($key) < 0} {
        incr copy_short($inst,$group,$key)
      }
    }
  }
  set copy_mean($inst) [list $clock $mean $period]
}
close $out

# clock-port slew
# The partitions' clock-port latencies, and the budget views made from them,
# are taken at a design slew on the clock port, so the edge that the top
# brings each copy's clock pin must be no slower. A hierarchical pin has no
# slew of its own, so the copy's cells on that net stand for it: they see the
# port's edge and the short wire behind it, which errs on the safe side.
if {![info exists ::env(CLOCK_PORT_SLEWS)]} {
  fail "no design clock-port slews given (CLOCK_PORT_SLEWS)"
}
set slew_limits {}
foreach item $::env(CLOCK_PORT_SLEWS) {
  if {![regexp {^([^=]+)=(.*)$} $item -> module limit]} {
    fail "unparsed design clock-port slew '$item'"
  }
  dict set slew_limits $module $limit
}
set slew_lines [list "clock-port slew at each copy's clock pin, limit by design"]
set slew_misses {}
dict for {inst module} $partitions {
  set limit [expr {[dict exists $slew_limits $module] ? [dict get $slew_limits $module] : ""}]
  set slews {}
  set hpin [get_pins -quiet $inst/clk]
  if {$hpin ne ""} {
    foreach pin [get_fanout -from $hpin -pin_levels 1] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
          && [owner [get_full_name $pin]] eq $inst} {
        set slew [get_property $pin slew_max]
        if {[finite $slew]} {
          lappend slews $slew
        }
      }
    }
  }
  if {![llength $slews]} {
    lappend slew_lines [format "  %-10s no slew at the clock pin, limit %s ps" $inst $limit]
    lappend slew_misses "$inst: no slew found at its clock pin"
    continue
  }
  set slew [tcl::mathfunc::max {*}$slews]
  if {![string is double -strict $limit]} {
    lappend slew_lines [format "  %-10s clk slew %.1f ps, no design limit" $inst $slew]
    lappend slew_misses "$inst: no design clock-port slew for $module at $corner"
    continue
  }
  lappend slew_lines [format "  %-10s clk slew %.1f ps, limit %s ps" $inst $slew $limit]
  if {$slew > $limit} {
    lappend slew_misses [format "%s clock-port slew %.1f ps, over the design %s ps" $inst $slew $limit]
  }
}

# summary
set misses $missed_annotation
if {[llength $missed_annotation] > 20} {
  set misses [concat [lrange $missed_annotation 0 19] [list "... [expr {[llength $missed_annotation] - 20}] more drivers without parasitics"]]
}
set lines {}
lappend lines "Flat timing of $top at the $corner corner in mode $mode"
lappend lines ""
proc stamped {file} {
  if {$file eq "none"} {
    return "no parasitics, the wires are unextracted"
  }
  return "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}])"
}
lappend lines [format "%-12s %-12s %s" level module "layout and parasitics (modified)"]
foreach {inst module} [concat top $top $partitions] {
  lappend lines [format "%-12s %-12s %s" $inst $module [stamped [dict get $defs $module]]]
  lappend lines [format "%-12s %-12s %s" "" "" [stamped [dict get $spefs $module]]]
}
set annotation_text [lmap {key count} $annotation_rows {list $key $count}]
lappend lines "drivers without parasitics: [expr {[llength $annotation_text] ? [join $annotation_text {, }] : {none}}];\
 $dangling without loads left out"
if {!$top_extracted} {
  lappend misses "the top's wires are unextracted, so these figures are not flat timing of record"
}
lappend lines ""
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
foreach value [list $setup_wns $hold_wns] side {setup hold} {
  if {$value < 0} {
    lappend misses [format "%s slack %.1f ps" $side $value]
  }
}
foreach region $regions {
  lappend lines [format "  %-10s setup %8s ps (%d failing), hold %8s ps (%d failing)" $region \
    [expr {$worst_pin($region,max) eq "" ? "-" : [ps $worst($region,max)]}] $failing($region,max) \
    [expr {$worst_pin($region,min) eq "" ? "-" : [ps $worst($region,min)]}] $failing($region,min)]
}

lappend lines ""
foreach clock $clocks {
  lassign [spread [select [list $clock] $regions {flop sram}]] count low mean high skew earliest latest
  set text [format "%s: %d sinks, mid arrival %.1f to %.1f ps (mean %.1f), insertion %.1f ps (latest late)" \
    $clock $count $low $high $mean $latest]
  if {$mode in $clock_modes && $corner in $insertion_corners && [dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    append text ", limit $limit"
    if {$latest > $limit} {
      lappend misses [format "%s insertion delay %.1f ps, over %d" $clock $latest $limit]
    }
  }
  lappend lines $text
}
# The reference of the top's port budgets is checked against the arrivals
# gathered above, apart from the procedure that chose it. It must be the top
# register nearest the mean over the top's own registers, as in the top's own
# sign-off, to within the rounding of the arrivals.
set reference_tolerance 0.5
foreach clock $clocks {
  set own [lmap record [select [list $clock] top flop] {lindex $record 4}]
  if {![llength $own]} {
    continue
  }
  set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  if {![dict exists $references $clock]} {
    lappend misses "$clock: the top's constraints took no I/O reference from at_mean_arrival"
    continue
  }
  set pin [lindex [dict get $references $clock] 0]
  if {![dict exists $sinks $clock $pin]} {
    lappend misses "$clock: the I/O reference $pin is no register clock pin of the top"
    continue
  }
  set reference [lindex [dict get $sinks $clock $pin] 4]
  set text [format "%s I/O reference at %s: %s at %.1f ps; mean over the top's own %d registers %.1f ps" $clock $corner \
    $pin $reference [llength $own] $own_mean]
  append text [format ", over every register %.1f ps" [lindex [spread [select [list $clock] $regions flop]] 2]]
  set ported {}
  dict for {name record} [dict get $sinks $clock] {
    if {[dict exists $port_registers $name]} {
      lappend ported [lindex $record 4]
    }
  }
  if {[llength $ported] && $mode in $clock_modes} {
    append text [format ", over its %d port registers %.1f ps" [llength $ported] \
      [expr {[tcl::mathop::+ {*}$ported] / [llength $ported]}]]
  }
  lappend lines $text
  set nearest [tcl::mathfunc::min {*}[lmap time $own {expr {abs($time - $own_mean)}}]]
  if {[owner $pin] ne "top" || abs($reference - $own_mean) > $nearest + $reference_tolerance} {
    lappend misses [format "%s I/O reference %s at %.1f ps is not the top register nearest its own mean arrival %.1f ps" \
      $clock $pin $reference $own_mean]
  }
}
set text [format "skew across the hierarchy %.1f ps (every clock, every register and SRAM clock pin)" $hierarchy_skew]
set judged [expr {$mode in $clock_modes && $corner in $skew_corners}]
if {$judged} {
  append text ", limit $hierarchy_skew_limit"
  if {$hierarchy_skew > $hierarchy_skew_limit} {
    lappend misses [format "skew across the hierarchy %.1f ps, over %d" $hierarchy_skew $hierarchy_skew_limit]
  }
}
lappend lines $text
dict for {inst module} $partitions {
  set skew [lindex [spread [select $clocks [list $inst] {flop sram}]] 4]
  set text [format "  skew in %-10s %.1f ps" $inst $skew]
  if {$judged} {
    append text ", limit $partition_skew_limit"
    if {$skew > $partition_skew_limit} {
      lappend misses [format "skew in %s %.1f ps, over %d" $inst $skew $partition_skew_limit]
    }
  }
  lappend lines $text
}
dict for {pin arrivals} $divider_arrivals {
  dict for {clock record} $arrivals {
    lappend lines [format "  %s left out, a register that makes a clock (%s at %.1f ps)" $pin $clock [lindex $record 4]]
  }
}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] register clock pins get no rising clock edge"
}

lappend lines ""
lappend lines {*}$slew_lines
lappend misses {*}$slew_misses

lappend lines ""
lappend lines "port budgets, slack in ps outside and inside each copy (worst port in brackets)"
dict for {inst module} $partitions {
  lassign $copy_mean($inst) clock mean period
  lappend lines [format "  %s, mean %s arrival %.1f ps" $inst $clock $mean]
  foreach group {data scan} {
    set row [format "    %-4s" $group]
    foreach key {out_setup in_setup out_hold in_hold} label {"setup outside" "inside" "hold outside" "inside"} {
      lassign $copy_worst($inst,$group,$key) value port
      if {$port eq ""} {
        fail "no timed $group port on $inst"
      }
      append row [format " %s %.1f (%s)" $label $value $port]
      if {$value < 0} {
        lappend misses [format "%s %s port %s %s %.1f ps, %d ports short" $inst $group $port [string map {_ " "} $key] \
          $value $copy_short($inst,$group,$key)]
      }
    }
    lappend lines $row
  }
}
lappend misses {*}$port_misses

lappend lines ""
if {[llength $misses]} {
  lappend lines "result: FAIL"
  foreach miss $misses {
    lappend lines "  $miss"
  }
} else {
  lappend lines "result: PASS"
}
set out [open $output/summary.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
