# Power grid: M1 and M2 rails, M5 and M6 straps, macros strapped on M5

source [file join [file dirname [info script]] common.tcl]

load_checkpoint

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the partition's supply pins; the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 rails across their width, crossed by the M5
# straps above them.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss.rpt

save_checkpoint
