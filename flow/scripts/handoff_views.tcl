foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(HANDOFF_OUT)

# netlists
# The timing netlist leaves out the fill cells, which have no signal pins.
# Antenna diodes and tie cells stay, since the parasitics name their pins.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_pg.v

# abstract, with every layer in use blocked over the block, before the
# keep-out is opened again
write_abstract_lef -bloat_occupied_layers $out/logs/${top}_blocked.lef

# parasitics
# The rules hold one nominal model. The slow and fast files take its
# capacitance 12% up and down by the capacitance unit in their header, as
# the sign-off's maximum and minimum RC do, and keep its resistance.
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set nominal $out/logs/${top}_nominal.spef
write_spef $nominal

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set source [open $nominal r]
  set target [open $out/${top}_$corner.spef w]
  set replaced 0
  while {!$replaced && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set replaced 1
    }
    puts $target $line
  }
  if {!$replaced} {
    error "no '*C_UNIT 1 PF' line in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal
