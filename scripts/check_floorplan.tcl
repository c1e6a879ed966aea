# Floorplan and scan targets of a placed or routed level, by openroad:
#   FLOORPLAN_DEF=build/fre_lane/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

set def $::env(FLOORPLAN_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets
set utilization_target {fre_lane 52.0 fre_combine 54.0}
set top_layer {fre_lane M6 fre_combine M6 fre_top M7}
set top_supply_layer {fre_lane M6 fre_combine M6 fre_top M9}
set chain_flops 500
set channel_width 12.0
set interface_sections {"Lane ports" fre_lane "Combine ports" fre_combine "Top ports" fre_top}

# Utilization counts cells, taps and macros over the core after the clock tree and
# repair. A placed level still lacks both, so it may sit up to 8 points under the
# target there and 2 over, and a final one must lie within 2 points either way.
set utilization_below {place 8.0 final 2.0}
set utilization_above 2.0

set passed 0
set failed 0

proc result {ok name text} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $text"
  } else {
    incr ::failed
    puts "FAIL  $name: $text"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc short_list {names} {
  if {[llength $names] > 6} {
    return "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
  }
  return [join $names {, }]
}

proc layer_number {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

# layout; FLOORPLAN_LEFS, technology first, replaces the kit's and the views' LEFs
set lefs {}
if {[info exists ::env(FLOORPLAN_LEFS)]} {
  set lefs $::env(FLOORPLAN_LEFS)
} else {
  lappend lefs $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
  foreach view [glob -nocomplain build/fre_lane/views/routed/fre_lane.lef build/fre_combine/views/routed/fre_combine.lef] {
    lappend lefs $view
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $top_layer $level]} {
  puts "FAIL  level: $level is not a level of this design"
  exit 1
}
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]

# The flow's settings for this level are read in an interpreter of their own, as
# the stages see them, so that their procedures cannot clash with this script's.
set settings [interp create]
$settings eval [list array set env [array get ::env]]
$settings eval [list set ::env(LEVEL) $level]
$settings eval [list set ::env(REPORTS) /tmp]
if {![info exists ::env(PLATFORM_DIR)]} {
  $settings eval [list set ::env(PLATFORM_DIR) $platform]
}
$settings eval {source flow/common.tcl}

proc setting {name} {
  if {![$::settings eval [list info exists ::$name]]} {
    error "the layout settings of $::level have no $name"
  }
  return [$::settings eval [list set ::$name]]
}

# DEF text, for the wires that the database reads but does not list by layer
set handle [open $def]
set def_text [read $handle]
close $handle

set signal_layers {}
set supply_layers {}
set section ""
foreach line [split $def_text "\n"] {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> name]} {
    set section $name
  } elseif {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section ""
  } elseif {$section ne ""} {
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)} $line] {
      if {$section eq "NETS"} {
        dict set signal_layers $layer 1
      } else {
        dict set supply_layers $layer 1
      }
    }
  }
}
unset def_text

# FLOORPLAN_STAGE (place or final) overrides the stage that the wires tell
if {[info exists ::env(FLOORPLAN_STAGE)]} {
  set stage $::env(FLOORPLAN_STAGE)
} elseif {[dict size $signal_layers]} {
  set stage final
} else {
  set stage place
}
puts "level $level, $stage, [file tail $def]"

# instances by kind
set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      lappend macros $inst
    } else {
      lappend partitions $inst
    }
  } else {
    lappend cells $inst
  }
}

# utilization
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  lassign $core x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  set low [expr {$target - [dict get $utilization_below $stage]}]
  set high [expr {$target + $utilization_above}]
  result [expr {$percent >= $low && $percent <= $high}] utilization \
    [format "%.1f%% of %.0f um2, allowed %.1f to %.1f%% (target %.0f%%)" $percent $core_area $low $high $target]
}

# keep-outs
set halo [setting macro_halo]
set intruders {}
foreach macro [concat $macros $partitions] {
  set keep_out [grow [box [$macro getBBox]] $halo]
  foreach inst $cells {
    if {[overlap $keep_out [box [$inst getBBox]]]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] keep_out/halo \
  "[llength $intruders] cells within the $halo um halo of a macro or partition[expr {[llength $intruders] ? ": [short_list $intruders]" : ""}]"

set outside {}
foreach inst [concat $macros $partitions] {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
    lappend outside [$inst getName]
  }
}
result [expr {![llength $outside]}] keep_out/core "[llength $outside] macros reach out of the core[expr {[llength $outside] ? ": [short_list $outside]" : ""}]"

# Hard blockages take no cell. Soft ones (the pin channels) take only taps and
# the buffers and inverters that repair puts there.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    continue
  }
  set region [box [$blockage getBBox]]
  foreach inst $cells {
    if {![overlap $region [box [$inst getBBox]]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![$blockage isSoft]} {
      lappend hard [$inst getName]
    } elseif {![regexp {^(TAPCELL|BUF|INV|HB)} $master]} {
      lappend soft "[$inst getName] ($master)"
    }
  }
}
result [expr {![llength $hard]}] keep_out/hard_blockages "[llength $hard] cells in hard blockages[expr {[llength $hard] ? ": [short_list $hard]" : ""}]"
result [expr {![llength $soft]}] keep_out/channels "[llength $soft] logic cells in the pin channels[expr {[llength $soft] ? ": [short_list $soft]" : ""}]"

# Channels between partitions: neighbours that face each other over a shared
# span stand at most channel_width apart.
if {[llength $partitions]} {
  set wide {}
  foreach a $partitions {
    lassign [box [$a getBBox]] ax0 ay0 ax1 ay1
    set nearest {}
    foreach b $partitions {
      if {$a eq $b} {
        continue
      }
      lassign [box [$b getBBox]] bx0 by0 bx1 by1
      if {$bx0 >= $ax1 - 1e-6 && $by0 < $ay1 && $ay0 < $by1} {
        lappend nearest [list east [expr {$bx0 - $ax1}] [$b getName]]
      }
      if {$by0 >= $ay1 - 1e-6 && $bx0 < $ax1 && $ax0 < $bx1} {
        lappend nearest [list north [expr {$by0 - $ay1}] [$b getName]]
      }
    }
    foreach side {east north} {
      set gaps [lsort -real -index 1 [lsearch -all -inline -index 0 $nearest $side]]
      if {[llength $gaps] && [lindex $gaps 0 1] > $channel_width + 1e-6} {
        lappend wide [format "%s to %s %.2f um" [$a getName] [lindex $gaps 0 2] [lindex $gaps 0 1]]
      }
    }
  }
  result [expr {![llength $wide]}] keep_out/partition_channels \
    "[llength $wide] channels between partitions wider than $channel_width um[expr {[llength $wide] ? ": [short_list $wide]" : ""}]"
}

# pin sides
proc interface_edges {file section} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set rows {}
  set row {}
  foreach line $lines {
    if {[regexp {^[A-Za-z]} $line]} {
      if {[llength $row]} {
        lappend rows $row
        set row {}
      }
      set inside [expr {$line eq $section}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list $cell]
    } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row $cell
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set edges {}
  foreach row [lrange $rows 1 end] {
    set edge [string trim [lindex $row 3]]
    set names [regexp -all -inline {``([^`]+)``} [lindex $row 0]]
    set names [lmap {all name} $names {set name}]
    if {[string match {*``*..*``*} [lindex $row 0]] && [llength $names] == 2 &&
        [regexp {^(\D*)(\d+)(.*)$} [lindex $names 0] -> head first tail] &&
        [regexp {^(\D*)(\d+)(.*)$} [lindex $names 1] -> head2 last tail2] && $head eq $head2 && $tail eq $tail2} {
      set names {}
      for {set i $first} {$i <= $last} {incr i} {
        lappend names $head$i$tail
      }
    }
    foreach name $names {
      lappend edges $name $edge
    }
  }
  return $edges
}

set section [lindex $interface_sections [expr {[lsearch -exact $interface_sections $level] - 1}]]
set edges [interface_edges doc/interface.rst $section]
if {![llength $edges]} {
  result 0 pins "no port table under '$section' in doc/interface.rst"
} else {
  lassign $die dx0 dy0 dx1 dy1
  set wrong {}
  set unknown {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name ""]
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $base]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} {
      lappend unknown $name
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "$name (not placed)"
      continue
    }
    lassign [box [$bterm getBBox]] x0 y0 x1 y1
    set distances [list west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}] south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}]]
    set actual [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    incr counted
    if {$actual ne $expected} {
      lappend wrong "$name on $actual, not $expected"
    }
  }
  result [expr {![llength $unknown]}] pins/listed "[llength $unknown] ports missing from '$section'[expr {[llength $unknown] ? ": [short_list $unknown]" : ""}]"
  result [expr {![llength $wrong]}] pins/sides "[llength $wrong] of $counted pins off their edge[expr {[llength $wrong] ? ": [short_list $wrong]" : ""}]"
}

# Macro orientation. The SRAMs' pins are all on one edge, on M4: a quarter turn
# would leave them across the tracks, and the edge must face a channel or open
# core, shared at most with the pin edge of its mirrored partner.
proc pin_edge {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box [$iterm getBBox]] px0 py0 px1 py1
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    dict incr sums [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

if {[llength $macros]} {
  set turned {}
  set blocked {}
  set channel [expr {[$settings eval {info exists ::macro_channel}] ? [setting macro_channel] : 5.0}]
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      lappend turned "[$inst getName] $orient"
      continue
    }
    set edge [pin_edge $inst]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
      west  { set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1] }
      east  { set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $channel}] $x1 $y0] }
      north { set strip [list $x0 $y1 $x1 [expr {$y1 + $channel}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    lassign $core cx0 cy0 cx1 cy1
    if {$sx0 < $cx0 - 1e-6 || $sy0 < $cy0 - 1e-6 || $sx1 > $cx1 + 1e-6 || $sy1 > $cy1 + 1e-6} {
      lappend blocked "[$inst getName] ($orient) faces the core edge"
      continue
    }
    set opposite [dict get {west east east west south north north south} $edge]
    foreach other $macros {
      if {$other ne $inst && [overlap $strip [box [$other getBBox]]] && [pin_edge $other] ne $opposite} {
        lappend blocked "[$inst getName] ($orient) faces the back of [$other getName]"
      }
    }
  }
  result [expr {![llength $turned]}] macros/orientation "[llength $turned] SRAMs turned a quarter[expr {[llength $turned] ? ": [short_list $turned]" : ""}]"
  result [expr {![llength $blocked]}] macros/pin_edges \
    "[llength $blocked] of [llength $macros] SRAMs without a $channel um pin channel or open core before their pins[expr {[llength $blocked] ? ": [short_list $blocked]" : ""}]"
}

if {[llength $partitions]} {
  set turned {}
  foreach inst $partitions {
    if {[[$inst getMaster] getName] eq "fre_lane" && [$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {![llength $turned]}] macros/lanes "[llength $turned] lanes not in R0[expr {[llength $turned] ? ": [short_list $turned]" : ""}]"
}

# Scan chains. A chain is followed from its scan_in port through buffers,
# inverters and lockup latches to the SI pin of each flop, and ends at a scan_out
# port. At the top, a chain that enters a partition's scan_in pin leaves by the
# same chain's scan_out pin of that partition and meets no other register.
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_passing {master} {
  return [regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next chain elements after a net: {flop INST}, {partition INST BIT},
# {out PORT} or {top_flop_pin ...}, found through buffers and inverters.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list out [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list partition $inst $bit]
      } elseif {[is_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_passing $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_ins [$bterm getName]
  }
}
set scan_ins [lsort -dictionary $scan_ins]
set on_chain {}
set broken {}
set long {}
set mixed {}
set longest 0
foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set partition ""
  set steps 0
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend broken "$port after $flops flops ([llength $next] ways on)"
      break
    }
    lassign [lindex $next 0] kind what bit
    if {$kind eq "out"} {
      break
    }
    if {[incr steps] > 100000} {
      lappend broken "$port loops"
      break
    }
    if {$kind eq "flop"} {
      if {$partition ne ""} {
        lappend mixed "$port meets [$what getName] after partition $partition"
      }
      incr flops
      if {[dict exists $on_chain [$what getName]]} {
        lappend broken "$port meets [$what getName] twice"
        break
      }
      dict set on_chain [$what getName] $port
      set net [output_net $what]
    } else {
      if {$flops || $partition ne ""} {
        lappend mixed "$port enters [$what getName] after $flops top flops"
      }
      set partition [$what getName]
      set net "NULL"
      foreach iterm [$what getITerms] {
        if {[[$iterm getMTerm] getName] eq "scan_out\[$bit\]"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  set longest [expr {max($longest, $flops)}]
  if {$flops > $chain_flops} {
    lappend long "$port $flops"
  }
}
set off_chain {}
foreach inst $cells {
  if {[is_flop [$inst getMaster]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
result [expr {[llength $scan_ins] && ![llength $broken]}] scan/chains \
  "[llength $scan_ins] chains, [llength $broken] broken[expr {[llength $broken] ? ": [short_list $broken]" : ""}]"
result [expr {![llength $long]}] scan/length "longest chain $longest flops, at most $chain_flops[expr {[llength $long] ? ": [short_list $long]" : ""}]"
result [expr {![llength $off_chain]}] scan/coverage "[llength $off_chain] flops on no chain[expr {[llength $off_chain] ? ": [short_list $off_chain]" : ""}]"
if {[llength $partitions]} {
  result [expr {![llength $mixed]}] scan/partitions "[llength $mixed] chains leave their partition[expr {[llength $mixed] ? ": [short_list $mixed]" : ""}]"
}

# routing layers
set limit [dict get $top_layer $level]
set supply_limit [dict get $top_supply_layer $level]
set high {}
foreach name {signal_layers clock_layers} {
  set top [lindex [split [setting $name] -] end]
  if {[layer_number $top] > [layer_number $limit]} {
    lappend high "$name [setting $name]"
  }
}
result [expr {![llength $high]}] layers/settings "routing layers up to $limit[expr {[llength $high] ? ", but $high" : ""}]"

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [layer_number $limit]} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {![llength $high]}] layers/pins "[llength $high] pins above $limit[expr {[llength $high] ? ": [short_list $high]" : ""}]"

proc wire_layers {layers limit kind} {
  if {![dict size $layers]} {
    result 1 layers/$kind "no $kind wires yet"
    return
  }
  set high {}
  foreach layer [dict keys $layers] {
    if {[layer_number $layer] > [layer_number $limit]} {
      lappend high $layer
    }
  }
  result [expr {![llength $high]}] layers/$kind \
    "$kind wires on [join [lsort [dict keys $layers]] {, }], at most $limit"
}

wire_layers $signal_layers $limit signal
wire_layers $supply_layers $supply_limit supply

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
