# Mean register arrival of a routed partition against the slew at its clock
# port at one corner, or for the top the slew that its tree brings each
# partition's clock pin. The views' clock-port latency (flow/routed_view.tcl)
# is measured at a design slew, which these figures size.

source [file join [file dirname [info script]] backend.tcl]

load_checkpoint
read_spef $::env(SPEF)
read_built_constraints

proc mean_register_arrival {} {
  set times {}
  foreach pin [clock_sinks] {
    if {[string match "*/$::sram_clock_pin" $pin]} continue
    lappend times [lindex [clock_arrival $pin ""] 0]
  }
  if {![llength $times]} { error "no register clock pins found" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set out [open $::env(OUTPUT) w]
if {$level eq "fre_top"} {
  # the slew that the top's tree brings each partition's clock pin
  puts $out "$level at $::env(CORNER): slew at each partition's clock pin"
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni {fre_lane fre_combine}} continue
    set pin [get_pins [$inst getName]/clk]
    puts $out [format "  %-10s %6.1f ps" [$inst getName] [get_property $pin slew_max]]
    incr found
  }
  if {!$found} { error "no partition found" }
} else {
  puts $out "$level at $::env(CORNER): mean mid arrival at the registers against the slew at the clock port"
  foreach slew {0 30 60 90 100} {
    set_input_transition $slew [get_ports clk]
    puts $out [format "  slew %5.1f ps: %6.1f ps" $slew [mean_register_arrival]]
  }
}
close $out
