# Placement and repair settings of laypnr, sourced by flow/place.tcl
# (REPAIR_SETTINGS)

set_effort $::repair_effort

# Repair goes by the worst end and stops early once that end looks out of
# reach. A level whose worst end cannot meet closes the reachable ends too.
if {$::repair_reachable_ends} {
  set_opt_config -close_reachable 1
}
