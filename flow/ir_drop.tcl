# Static drop of one supply net of the top, read as sign-off reads it: its
# feed points, the kit's resistances with 0.4 ohm a square on M7 to M9, and
# each partition at the power of its own sign-off run. The top's own cells
# take the timer's default activity, where sign-off takes the workload's.

source [file join [file dirname [info script]] fre_top.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(INPUT)
read_sdc $::env(SDC)

# resistances from the kit's estimates, in kohm a micron of the narrowest
# wire and kohm a cut: routing layers in ohm a square, cuts in ohm a cut.
# M8 and M9 have no figure there, and sign-off gives them M7's.
set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer kohm]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set sheet $layer [expr {1000.0 * $kohm * $width}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {1000.0 * $kohm}]
  }
}
close $rc
foreach layer $ir_upper_layers {
  dict set sheet $layer [dict get $sheet M7]
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# partitions at the power of their own sign-off runs
set figures [open $::env(SIGNOFF_FIGURES)]
set partition_mw {}
foreach line [split [read $figures] \n] {
  lassign [split $line ,] name figure value
  if {$figure eq "power_mw"} {
    dict set partition_mw $name $value
  }
}
close $figures
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [dict exists $partition_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_mw $master] / 1000.0}]
  } elseif {[[$inst getMaster] isBlock]} {
    error "ir_drop: no power_mw of $master in $::env(SIGNOFF_FIGURES)"
  }
}

# feed points of the sign-off configuration, as squares as wide as a strap
set net $::env(NET)
set points {}
set found ""
set config [open $::env(POWER_SOURCES)]
foreach line [split [read $config] \n] {
  if {[regexp {^sources\.(\S+)\s*=} $line -> found]} {
    continue
  }
  if {$found eq $net && [regexp {\[\s*"\S+",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> x y]} {
    lappend points [list $x $y]
  }
}
close $config
if {![llength $points]} {
  error "ir_drop: no feed points for $net in $::env(POWER_SOURCES)"
}
set vsrc [file rootname $::env(OUTPUT)].vsrc
set out [open $vsrc w]
foreach point $points {
  puts $out [format "%s, %s, %s, %s" {*}$point $ir_source_size [expr {$net eq "VDD" ? $ir_supply : 0.0}]]
}
close $out

set voltages [file rootname $::env(OUTPUT)].csv
analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

# worst pin of each partition copy and of the top's own cells
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set worst {}
set file [open $voltages]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst pin layer x y voltage
  set drop [expr {1000.0 * ($net eq "VDD" ? $ir_supply - $voltage : $voltage)}]
  set owner [expr {$inst in $partitions ? $inst : "top cells"}]
  if {![dict exists $worst $owner] || $drop > [lindex [dict get $worst $owner] 0]} {
    dict set worst $owner [list $drop $inst $x $y]
  }
}
close $file
set summary [open $::env(OUTPUT) w]
foreach owner [lsort [dict keys $worst]] {
  lassign [dict get $worst $owner] drop inst x y
  puts $summary [format "%-4s %-10s worst %5.2f mV %5.2f%% at %s (%s, %s)" $net $owner $drop \
    [expr {100.0 * $drop / 1000.0 / $ir_supply}] $inst $x $y]
}
close $summary
