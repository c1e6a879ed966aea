# Kit, level settings and checkpoints, shared by the layout stages

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS)

# Partitions come in as timing views in the top.
proc read_libraries {} {
  set views [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
  foreach lib [concat $::env(LIB_FILES) $views] {
    read_liberty $lib
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

proc read_timing {} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_checkpoint {} {
  read_db $::env(INPUT)
  read_libraries
  read_timing
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_checkpoint {} {
  write_db $::env(OUTPUT)
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc report_utilization {file} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set out [open $file w]
  puts $out [format "core %.1f um2, cells taps and macros %.1f um2, utilization %.1f%%" \
    $core_area $used [expr {100.0 * $used / $core_area}]]
  close $out
}

# The placers do not keep out of soft blockages, so the pin channels are
# closed by hard copies while they run. The copies go again afterwards, since
# the taps in the channel rows would fail the legality check under them.
proc place_around_channels {script} {
  set hard {}
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  uplevel 1 $script
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
}

# Share of each threshold voltage among the standard cells, taps and tie
# cells left out; SLVT may take at most 28%.
proc report_vt_mix {file} {
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      incr count($vt)
      incr total
    }
  }
  set out [open $file w]
  foreach vt {R L SL} {
    puts $out [format "%-3s %6d cells %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
  }
  close $out
  return [expr {100.0 * $count(SL) / max($total, 1)}]
}

# stock kit cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# partitions route and carry power on M2 to M6; M1 holds the cells' own pins and rails
set signal_layers M2-M6
set clock_layers M2-M6

# flops that may not end a scan chain, by instance name
set scan_not_last ""
# flops that stay off the chains, by instance name
set scan_excluded {}
# least distance in um between the centres of two pins on one edge, a track
# of the pin layers
set pin_clearance 0.1

# effort of the placed-stage repair, and whether it closes every end within
# reach when the worst one cannot meet
set repair_effort normal
set repair_reachable_ends 0

# resistance of layers that the kit's wire values leave out, by layer
set layer_resistance {}

source [file join [file dirname [info script]] $level.tcl]
