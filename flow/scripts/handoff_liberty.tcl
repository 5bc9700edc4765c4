foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
set top [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)
read_spef $out/${top}_$corner.spef

# The model is written from the stand-alone constraints without the board's
# driving cells, which would otherwise count a buffer's delay into every arc
# from an input.
set source [open $out/$::env(HANDOFF_SDC) r]
set model_sdc $out/logs/${top}_model_$corner.sdc
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
set channel [open $model_sdc r]
set model_text [read $channel]
close $channel
if {[string first set_driving_cell $model_text] >= 0} {
  error "a set_driving_cell is left in $model_sdc"
}
puts "model constraints: $dropped set_driving_cell lines left out"
read_sdc $model_sdc

set condition [dict get $::env(HANDOFF_CONDITIONS) $corner]
write_timing_model -library_name ${top}_${corner}_$condition -cell_name $top $out/${top}_$corner.lib
