# The final report reads 6_1_fill.odb, so the timing ECO on the routed
# database writes it in place of the density fill's copy.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_1_eco.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The platform's wire settings give each via 2 ohm, where the technology
# LEF gives 20 to 22, and vias then hide a quarter of a nanosecond on long
# routed paths. The cuts get the LEF's values back before extraction.
proc lef_cut_resistance {lef} {
  set values [dict create]
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
      dict set values $layer $ohms
    }
  }
  close $file
  return $values
}

# Sign-off times the slow corner with 12% more wire capacitance than the
# nominal extraction and the fast corner with 12% less, so the ECO reads its
# extraction the same way, by the unit line of a copy for each corner.
proc scaled_copy {source target factor} {
  set input [open $source]
  set output [open $target w]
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
}

proc extract_routed {spef} {
  dict for {layer ohms} [lef_cut_resistance $::env(TECH_LEF)] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    scaled_copy $spef $copy $factor
    read_spef -corner $corner $copy
    file delete $copy
  }
  file delete $spef
}

proc report_routed {label} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "%s %s: setup %.3f (total %.3f), hold %.3f (total %.3f)" $label $corner \
      $setup [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
  }
}

# pins and places of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Nets whose pins changed or moved lose their wires, so that the router
# takes them up again.
proc reroute_changed {before} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name entries} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return $rerouted
}

# fillers come out for new cells and go back in at the end
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]

# reset branches split by their routed length
# A new branch can itself be routed round a crowded area, so the branches
# are measured again after each round, for up to three rounds.
set ::reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] reset_split.tcl]
set split_rounds 0
while {$split_rounds < 3} {
  set branches [reset_split_find {u_rst_clk u_rst_pclk} $::reset_tree_reach]
  if {[llength $branches] == 0} break
  if {$split_rounds == 0} {
    remove_fillers
  }
  incr split_rounds
  set before [net_pins]
  global_route -start_incremental
  set added [reset_split_apply $branches $::reset_tree_reach]
  detailed_placement
  check_placement -verbose
  set rerouted [reroute_changed $before]
  utl::info FLW 938 "reset split: round $split_rounds, [llength $added] repeaters, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_reset_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_reset_drc.rpt -verbose 1
  }
}
if {$split_rounds} {
  set branches [reset_split_find {u_rst_clk u_rst_pclk} $::reset_tree_reach]
  if {[llength $branches]} {
    utl::warn FLW 939 "reset split: [llength $branches] branches still routed beyond the reach"
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

extract_routed $spef
report_routed "routed"

# antenna faults by OpenROAD's rules get diodes
source [file join [file dirname [info script]] antenna_diodes.tcl]
set ::env(ANTENNA_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

# Ends that meet hold by less than the margin are taken up too, because
# sign-off also times the typical corner, which is not loaded here.
set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
utl::info FLW 944 "eco: $electrical capacitance and slew violations on the routed database"
if {[worst_slack -max] >= 0 && [worst_slack -min] >= $hold_margin && $electrical == 0} {
  puts "eco: timing met on the routed database with [format %.3f $hold_margin] ns of hold in hand"
  if {[antenna_mend $::env(REPORTS_DIR) new]} {
    extract_routed $spef
    report_routed "antenna"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# The repair judges new cells on estimated wires, and a hold buffer can
# lose its margin once routed, so the repair runs again on the extraction
# of its own route, for up to three rounds. A round must leave half the
# hold margin, because sign-off read one hold path 7 ps worse than this
# stage's extraction.
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  set before [net_pins]
  global_route -start_incremental

  # the stages before judged loads on estimated wires, and a long routed one
  # can still pass the limit
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -violators
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup_margin 0 -hold_margin $hold_margin -skip_remap
  detailed_placement
  check_placement -verbose

  utl::info FLW 940 "eco: [reroute_changed $before] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  filler_placement $fillers
  global_connect
  check_placement -verbose
  antenna_mend $::env(REPORTS_DIR) new
  global_connect

  extract_routed $spef
  report_routed "eco"
  set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= $hold_margin / 2 && $electrical == 0} break
  utl::warn FLW 949 "eco: round $round leaves setup [format %.3f [worst_slack -max]], hold\
    [format %.3f [worst_slack -min]] and $electrical capacitance and slew violations"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
