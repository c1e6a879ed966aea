# Constraints of one mode on a routed level, written out as plain SDC. The
# port budgets take their reference pins from the extracted clock tree at
# both corners, as the layout stages read them.

source [file join [file dirname [info script]] backend.tcl]

read_db $::env(INPUT)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

read_built_constraints
write_sdc -no_timestamp $::env(OUTPUT)
