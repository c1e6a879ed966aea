# Pins, placed after the power grid so that none lands on a strap

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

# pins by edge
foreach region $pin_regions {
  lassign $region edge from to ports
  set names {}
  foreach port $ports {
    foreach bterm [[block] getBTerms] {
      if {[string match $port [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}

# clock on the north edge
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x $die_height] \
  -force_to_die_boundary

# Scan pins go in order along the south edge, chain i in the i-th strip, where
# its flops are stitched after global placement.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [expr {$die_width / $chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {($chain + 0.35) * $strip}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {($chain + 0.65) * $strip}] 0] -force_to_die_boundary
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch

save_checkpoint
