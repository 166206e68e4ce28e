# Netlist of a placed stage, and the copy that the equivalence check reads
set build $::env(FLOW_BUILD)
set stage $::env(EQUIVALENCE_STAGE)

read_db $build/$stage.odb
write_verilog $build/$stage.v

# The RTL ties scan_out to 0 and the reference leaves it out, so the copy has no scan outputs either
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
