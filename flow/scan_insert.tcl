# Scan flops: every DFFHQN becomes the SDFH (DFFLQN the SDFL) of the same drive
# and threshold voltage, with SE on scan_en. SI stays open until the chains are
# stitched by location after global placement. Instance and net names stay, so
# registers pair by name in the equivalence check.

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

proc scan_twin {name} {
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
    return ""
  }
  return "SDF${edge}x${drive}_ASAP7_75t_$vt"
}

set swapped 0
set kept {}
set excluded {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {[$inst getName] in $scan_excluded} {
    lappend excluded "[$inst getName] $name"
    continue
  }
  set twin [scan_twin $name]
  if {$twin eq ""} {
    lappend kept "[$inst getName] $name"
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no master $twin"
  }

  # The twin has two pins more, so the flop is made anew under its own name.
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates let the clock through while the chains shift.
set gates 0
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
  }
}

if {[llength $excluded] != [llength $scan_excluded]} {
  error "[llength $scan_excluded] flops to stay off the chains, [llength $excluded] found"
}

global_connect

set out [open $reports/scan_insert.txt w]
puts $out "scan flops $swapped, clock gates on scan_en $gates, other sequential cells [llength $kept]"
foreach line $kept {
  puts $out "  not swapped: $line"
}
foreach line $excluded {
  puts $out "  off the chains: $line"
}
close $out
puts "scan flops $swapped, clock gates on scan_en $gates, other sequential cells [llength $kept]"

if {[llength $kept] > 0} {
  error "sequential cells without a scan twin, listed in $reports/scan_insert.txt"
}

save_checkpoint
