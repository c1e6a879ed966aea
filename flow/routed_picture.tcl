# Picture of a routed layout, from its DEF: cells, partitions and the signal
# routing, supply nets and fill left out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Instances/*" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}

save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
