# gatesyn script: one level at the slow corner, settings from tools/tools.mk

set top $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# layout figures for the wire estimate
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# sources
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)

# registers stay by name and polarity, so that scan and the equivalence check find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

if {$::env(CLOCK_GATING) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATING)
}

read_sdc -read_dir $::env(SDC_SUPPORT) $::env(SDC)

# the stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(EFFORT) -stages $::env(STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
