# Picture of a placed layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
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

# one pixel for every 0.1 um
save_image -resolution 0.1 {*}$options $::env(IMAGE)
