# Verilog netlist of a placed or routed level, from its DEF:
#   DEF=build/fre_lane/3_place.def NETLIST=out.v openroad -no_splash -exit scripts/write_netlist.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# partitions of the top, by their abstracts where they exist
if {[info exists ::env(ABSTRACTS)] && $::env(ABSTRACTS) ne ""} {
  foreach lef $::env(ABSTRACTS) {
    read_lef $lef
  }
}

read_def $::env(DEF)

# Fill cells have no logic and no model, so they are left out.
set fill {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] && $name ni $fill} {
    lappend fill $name
  }
}
write_verilog -remove_cells $fill $::env(NETLIST)
