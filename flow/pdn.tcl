# Power grid: M1 and M2 rails, the level's straps, macros joined from above

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# a connect is {lower upper} or {lower upper cut_pitch}
proc connect {grid entry} {
  lassign $entry lower upper cut_pitch
  set options {}
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}

# The top straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# single strap pairs where a level's grid needs one off its pitch
if {[info exists extra_straps]} {
  foreach strap $extra_straps {
    lassign $strap layer width spacing offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {2 * ($width + $spacing)}] \
      -offset $offset -number_of_straps 1
  }
}
foreach entry $grid_connects {
  connect core $entry
}

if {![info exists macro_grid_halo]} {
  set macro_grid_halo $macro_halo
}
define_pdn_grid -name macros -macro -cells $macro_grid_cells -voltage_domains CORE -halo $macro_grid_halo
# straps over the macros alone, as {layer width spacing pitch offset}
if {[info exists macro_grid_straps]} {
  foreach strap $macro_grid_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
foreach entry $macro_grid_connects {
  connect macros $entry
}

pdngen

check_power_grid -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss.rpt

save_checkpoint
