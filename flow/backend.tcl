# Corners, settings and clock reports of the stages after placement

# port buffers put back before the tree
set restored_port_buffer BUFx6f_ASAP7_75t_SL

# clock tree

# SLVT buffers of the x12 and x16 class. The clock gates' enables from input
# ports need the gates late, and so a shallow tree below each gate: with
# these the lane's worst gate enable missed by 14 ps after the tree, against
# 42 ps with LVT buffers. The limit on skew is the tree's own; the SRAMs,
# hung on afterwards, and routing add to it within the 80 ps that a partition
# may spend.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40

# Estimates of clock and signal wires go by the kit's extraction rules, which
# sign-off extracts with too. On the routed combine they read the mean
# register arrival within 1 ps of extraction, where set_wire_rc -clock with
# M5's values read it 23 ps late.

# Both partitions meet the top's tree with one latency from the clock port to
# the mean register, in ps at SS. A tree that comes out shorter is padded at
# its root by one buffer at a time.
set clock_target_latency 280
set clock_target_tolerance 15
set clock_pad_buffer BUFx12f_ASAP7_75t_L

# SRAM clock pins
# Pins closer than the reach share a leaf buffer. Its tap must be earlier than
# the target by at least the lead, for the leaf and its input wire.
set sram_clock_pin clk
set sram_group_reach 20
set sram_tap_lead 60

# The top rows of a pin channel, above the last M6 strap, are fed through
# their rails alone: a leaf buffer there dropped 6 mV on VSS, against 3.5 mV
# allowed. The leaf stands this far under the clock pins instead.
set sram_leaf_drop 8.0

# SRAM leaves and their pads go on the via column of this strap layer. The
# pads are small, since they serve as delay and draw their current from the
# same few vias.
set sram_strap_layer M5
set sram_pad_buffer BUFx4f_ASAP7_75t_L

# repair after the tree
set cts_setup_margin 10
set hold_margin 15

# routing

# Fill of each threshold voltage, since a filler takes the implant of its
# neighbours. Decaps are left out: the utilization target counts them as
# cells, and their M1 shapes would break spacing to wires laid before them.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# The router's M1 patches on cell pins widen M1 beside the cells' own V0
# (V0.M1.AUX.3 in the kit's deck), so signal wires start on M2.
set route_bottom_layer M2
set route_top_layer M6
set route_setup_margin 5

# Left-over misses are repaired on the extracted routes.
set eco_hold_margin 5

# Global routing capacity held back by layer, for the detailed router's
# access to pins and the straps' vias.
set layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.1 M6 0.1}

# The kit and the level's settings come after these, so that a level can
# change any of them.
source [file join [file dirname [info script]] common.tcl]

# Both corners in one session, for the tree and the repairs. Views and
# latencies of a single corner come from sessions of their own.
proc load_corners {} {
  read_db $::env(INPUT)
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_timing
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The port budgets take their reference pin at the mean arrival only once the
# tree is built and timed, so the constraints are read again then.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Setup repair in the functional mode. The flow's constraints leave scan_en
# free so that hold repair sees the shift paths; with scan_en free the
# lane's worst functional path (FFT stage 1 twiddle, 14 fanout) read
# +10.3 ps, and with scan_en held at 0, as the func mode holds it, -10.3 ps
# on the same parasitics: the cells' state-dependent arcs differ. Setup is
# therefore repaired with scan_en held at 0, and the hold repair that
# follows sees it free again.
proc repair_functional_setup {margin} {
  set held [get_ports -quiet scan_en]
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  repair_timing -setup -setup_margin $margin
  if {[llength $held]} {
    unset_case_analysis $held
  }
}

# Clock pins of the flops and the SRAMs; clock gates are the tree's own.
proc clock_sinks {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set pin $::sram_clock_pin
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set pin CLK
    } else {
      continue
    }
    lappend found "[$inst getName]/$pin"
  }
  return $found
}

# Rising arrival at a pin, midway between early and late, in ps; the report
# prints '(CLOCK ^) r EARLY:LATE f ...'.
proc clock_arrival {pin corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_arrival {*}$scene -digits 3 [get_pins $pin]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in scene $corner"
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# insertion delay and skew at each corner, flops and SRAMs apart
proc report_clock_arrivals {file corners} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %6s %8s %8s %8s %8s %10s" corner sinks count min mean max skew "late-early"]
  set summary {}
  foreach corner $corners {
    set all {}
    foreach kind {flops srams} {
      set mids {}
      set earliest 1e9
      set latest -1e9
      foreach pin [clock_sinks] {
        set is_sram [string match "*/$::sram_clock_pin" $pin]
        if {($kind eq "srams") != $is_sram} {
          continue
        }
        lassign [clock_arrival $pin $corner] mid early late
        lappend mids $mid
        lappend all $mid
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        if {$kind eq "srams"} {
          lappend sram_lines [format "  %-6s %-50s %8.1f" $corner $pin $mid]
        }
      }
      if {[llength $mids] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$mids]
      set high [tcl::mathfunc::max {*}$mids]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      puts $out [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $corner $kind [llength $mids] \
        $low $mean $high [expr {$high - $low}] [expr {$latest - $earliest}]]
      dict set summary $corner $kind [list $low $mean $high]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $out [format "%-6s %-6s %6d %8.1f %8s %8.1f %8.1f" $corner all [llength $all] $low "" $high [expr {$high - $low}]]
    dict set summary $corner all [list $low "" $high]
  }
  puts $out "\nSRAM clock pins, mid arrival in ps"
  foreach line $sram_lines {
    puts $out $line
  }
  close $out
  return $summary
}

# Cells that hold repair added, told by their names; the repair names each
# instance after its kind of move.
proc hold_buffers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# slack at both corners, in ps
proc report_slack {file stage} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $out
}
