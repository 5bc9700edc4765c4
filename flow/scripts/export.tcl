read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]

# the equivalence copy of the netlist leaves out the rewired scan outputs
if {[info exists ::env(EXPORT_DROP_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(EXPORT_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_VERILOG)]} {
  write_verilog $::env(EXPORT_VERILOG)
}
