# Netlist for the equivalence check with the RTL. The RTL ties scan_out low and
# the chains drive it, so the ports are tied low again here; the shift test
# covers the chains themselves.

read_db $::env(INPUT)

set block [ord::get_db_block]
set tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  $bterm disconnect
  set net [odb::dbNet_create $block "[$bterm getName]_tied"]
  set cell [odb::dbInst_create $block $tie "[$bterm getName]_tie"]
  [$cell findITerm L] connect $net
  $bterm connect $net
}

write_verilog $::env(OUTPUT)
