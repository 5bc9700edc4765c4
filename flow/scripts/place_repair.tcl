# synchronizer stages side by side, ahead of the reset trees that the
# release stages drive
source [file join [file dirname [info script]] sync_pairs.tcl]
set ::reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]
sync_place_beside_muxes
sync_place_side_by_side

# The reset release nets are built as trees of their own before any setup
# repair, which otherwise strings them into chains across the die.
reset_tree_run {u_rst_clk u_rst_pclk}

# The flow gives every tied pin of a macro its own tie cell, and the SRAMs'
# test inputs take about 2,000 of them. Pins of one macro that are tied to
# the same level share one tie cell, up to the fanout limit of 8, in the
# order of the pins along the macro's edge, so that each tie's net stays a
# few microns long.
proc share_macro_ties {limit} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL" || [llength [$out getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    set box [$load getBBox]
    dict lappend groups "[[$load getInst] getName] $master" \
      [list [expr {[$box xMin] + [$box xMax]}] $inst $out $load]
  }
  set removed 0
  set kept {}
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set keep [lindex $members $first]
      set keep_net [lindex $keep 2]
      lappend kept [lindex $keep 1] $keep_net
      foreach member [lrange $members [expr {$first + 1}] [expr {$first + $limit - 1}]] {
        lassign $member x inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  # later repairs would give each pin its own tie cell again
  foreach object $kept {
    $object setDoNotTouch 1
  }
  utl::info FLW 930 "shared tie cells on macro pins: removed $removed"
}
share_macro_ties 8

# Setup repair runs on the legal placement, where the cells that it adds are
# legalized in place. Ahead of legalization they were moved far enough to
# lose a nanosecond again. It rebuilds no logic, which keeps the equivalence
# proof of the placed netlist short.
estimate_parasitics -placement
repair_timing -setup -skip_remap
detailed_placement
check_placement

# placed timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
puts "placed setup slow: worst [format %.3f [worst_slack -max -corner slow]] total [format %.3f [total_negative_slack -max -corner slow]]"
puts "placed hold fast: worst [format %.3f [worst_slack -min -corner fast]] total [format %.3f [total_negative_slack -min -corner fast]]"
