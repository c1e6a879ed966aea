# Slack at every port of a routed partition timed alone under its own constraints, one corner in one mode

set level $::env(LEVEL)
set output $::env(OUTPUT)
file mkdir $output

proc fail {message} {
  puts "partition ports: $message"
  exit 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# inputs
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    fail "missing input: $file"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report has no count of unannotated drivers"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The slack of a port is that of the worst path through it, which the port's
# constraint starts or ends. A port held by case analysis, or one that reaches
# no register, has none.
set rows {}
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![finite $setup] || ![finite $hold]} {
    lappend untimed $name
    continue
  }
  lappend rows [list [regsub {\[\d+\]$} $name ""] $name [get_property $port direction] $setup $hold]
}
if {![llength $rows]} {
  fail "no port of $level is timed"
}

set out [open $output/ports.txt w]
puts $out [format "%-24s %-4s %9s %9s" port dir setup hold]
foreach row $rows {
  lassign $row base name direction setup hold
  puts $out [format "%-24s %-4s %9.1f %9.1f" $name [string range $direction 0 2] $setup $hold]
}
close $out

# worst of each port, all its bits
set worst {}
foreach row $rows {
  lassign $row base name direction setup hold
  if {![dict exists $worst $base]} {
    dict set worst $base [list $direction 1 $setup $hold]
    continue
  }
  lassign [dict get $worst $base] direction count low_setup low_hold
  dict set worst $base [list $direction [incr count] [expr {min($setup, $low_setup)}] [expr {min($hold, $low_hold)}]]
}
set lines [list "Ports of $level alone at the $::env(CORNER) corner in mode $::env(MODE), $unannotated drivers without parasitics" ""]
lappend lines [format "%-16s %-4s %5s %9s %9s" port dir bits setup hold]
dict for {base record} $worst {
  lassign $record direction count setup hold
  lappend lines [format "%-16s %-4s %5d %9.1f %9.1f" $base [string range $direction 0 2] $count $setup $hold]
}
if {[llength $untimed]} {
  lappend lines "" "not timed: [join [lsort -unique [lmap name $untimed {regsub {\[\d+\]$} $name ""}]] {, }]"
}
set out [open $output/summary.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
