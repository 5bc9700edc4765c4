# The spliced DEF of a metal-only ECO as the final database, with its
# timing, wiring, antenna and rule checks and the slack through the spare
# cells that the change took.
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_def $results/6_final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)

# opens, shorts and rules on the spliced wiring
set opens [check_wiring -verbose]
set file [open $reports/start_wiring.txt]
set start_opens [string trim [read $file]]
close $file
puts "final wiring: $opens faults, $start_opens in the start"
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set antennas [check_antennas -report_file $reports/eco_final_antennas.log]
source [file join [file dirname [info script]] antenna_diodes.tcl]
set ::env(ANTENNA_LEFS) $::env(ECO_LEFS)
incr antennas [llength [antenna_reference_faults $reports]]
puts "final antennas: $antennas violations, by the router's check and by OpenROAD's"

# extraction as in the other stages
set layer ""
set file [open $::env(ECO_TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef $reports/eco.spef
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

foreach corner {slow fast} {
  puts [format "final %s: setup %.3f (total %.3f), hold %.3f (total %.3f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# the changed path, through the outputs of the spare cells taken
set outputs {}
foreach name $::env(ECO_SPARES_TAKEN) {
  lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
foreach {kind corner} {max slow min fast min slow} {
  set paths [find_timing_paths -through $outputs -path_delay $kind -corner $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL changed path: no $kind path through the spare cells at the $corner corner"
    continue
  }
  puts [format "changed path %s %s: slack %.3f ns to %s" $kind $corner [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
report_checks -through $outputs -path_delay max -corner slow -format full_clock_expanded > $reports/eco_changed_path.rpt

write_db $results/6_final.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[$master getType] eq "CORE_SPACER" || $signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
write_sdc $results/6_final.sdc
if {$opens > $start_opens || $antennas > 0} {
  utl::error FLW 988 "final: $opens wiring faults against $start_opens in the start, $antennas antenna violations"
}
