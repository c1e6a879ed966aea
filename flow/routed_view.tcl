# Timing view of a routed partition at one corner and its clock-port latency.
# The corner is the one whose libraries the session reads.

source [file join [file dirname [info script]] backend.tcl]

load_checkpoint
read_spef $::env(SPEF)
read_built_constraints
set corner $::env(CORNER)

# clock edge at the port
# The top's tree brings the clock port a slow edge, which delays the
# partition's registers by some 17 ps at SS, so the latency below is taken at
# the design slew. The view's clock arcs are tables over the clock pin's
# transition and come out the same whatever transition is set here.
set clock_port_slew $::env(CLOCK_PORT_SLEW)
if {![string is double -strict $clock_port_slew] || $clock_port_slew < 0} {
  error "no design slew for the clock port of $level at $corner: '$clock_port_slew'"
}
set_input_transition $clock_port_slew [get_ports clk]

# clock-port latency: mid arrival at the registers and the SRAMs
foreach kind {flops srams} {
  set times {}
  foreach pin [clock_sinks] {
    if {[string match "*/$sram_clock_pin" $pin] == ($kind eq "srams")} {
      lappend times [lindex [clock_arrival $pin ""] 0]
    }
  }
  set found($kind) [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
set out [open $reports/clock_port_latency_$corner.txt w]
puts $out [format "%-12s %-8s registers mean %6.1f ps (%6.1f to %6.1f), SRAM clock pins mean %6.1f ps (%6.1f to %6.1f), clock-port slew %.1f ps" \
  $level $corner [lindex $found(flops) 1] [lindex $found(flops) 0] [lindex $found(flops) 2] \
  [lindex $found(srams) 1] [lindex $found(srams) 0] [lindex $found(srams) 2] $clock_port_slew]
close $out

set name [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $name -cell_name $level $::env(OUTPUT)
