source [file join [file dirname [info script]] eco_dump.tcl]

# a database as it is, or a netlist linked flat
if {[file extension $::env(ECO_NETLIST)] eq ".odb"} {
  read_db $::env(ECO_NETLIST)
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(ECO_TOP)
}

# the patched netlist, where a patch is given
if {[info exists ::env(ECO_PATCH)]} {
  source [file join [file dirname [info script]] eco_edit.tcl]
  source $::env(ECO_PATCH)
  write_verilog $::env(ECO_VERILOG)
}
write_connectivity $::env(ECO_DUMP)
