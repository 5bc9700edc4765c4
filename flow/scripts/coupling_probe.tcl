# The router's repair estimates, at its end, how far switching neighbours
# could move the nets ahead of set and reset pins, but only when it has
# work to do. A final layout is therefore read as the final timing step
# reads it, and a hold repair is asked for just above its worst hold slack,
# so that the estimate is made. Nothing is written back.
define_corners slow fast
foreach library $::env(PROBE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(PROBE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
source $::env(PROBE_SET_RC)
set_dont_use $::env(PROBE_DONT_USE)
source [file join [file dirname [info script]] global_route_setup.tcl]

# extraction as in the final timing step
set layer ""
set file [open $::env(PROBE_TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RCX_RULES)
set spef $::env(PROBE_OUT)/probe.spef
write_spef $spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  set copy [file rootname $spef]_$corner.spef
  set input [open $spef]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $output "*C_UNIT $factor PF"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  read_spef -corner $corner $copy
  file delete $copy
}
file delete $spef

set worst [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set margin [expr {$worst + 0.02}]
puts [format "probe: worst hold slack %.3f ns, repair asked for %.3f ns" $worst $margin]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $margin -skip_remap
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "probe: $changed cells added or resized by the repair"
