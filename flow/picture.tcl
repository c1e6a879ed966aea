# Picture of a placed layout, from its DEF

read_lef $::env(TECH_LEF)
set blocks [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $blocks] {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the rows; routing, wires and supply nets left out
set options {}
foreach {control value} {
  "Shape Types/Routing/*" false
  "Nets/*" false
  "Instances/Physical/*" false
  "Misc/Instances/*" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}

# one pixel for every 0.1 um unless RESOLUTION says otherwise
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
