set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# corners, layout, constraints
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read over the built tree, as after the clock tree stage.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)
source [file join [file dirname [info script]] global_route_setup.tcl]

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# The vias get the technology LEF's resistance back before extraction, and
# the corners read the nominal extraction scaled by the unit line, as
# sign-off does (12% more wire capacitance slow, 12% less fast).
proc extract_routed {spef} {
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
}

proc report_routed {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.3f (total %.3f), hold %.3f (total %.3f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# pins and places of every signal net, to find the nets that need routing again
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
    foreach bterm [$net getBTerms] {
      lappend entries [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc reroute_changed {before} {
  set count 0
  set block [ord::get_db_block]
  dict for {name entries} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc save_step {name} {
  write_db [file join $::results $name.odb]
}

# start state, for the count of moved and resized cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
extract_routed $reports/start.spef
report_routed "start"
file delete $reports/start.spef

# patch
# scan flop that new registers become, the one most used in the design
set scan_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict incr scan_masters [$master getName]
  }
}
set ::scan_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_masters] 0]
if {$::scan_master eq ""} {
  utl::error FLW 950 "no scan flop found in the start database"
}
set ::clock_leaves 1

source [file join [file dirname [info script]] eco_edit.tcl]

# fill masters, for the fill after routing
set fill_masters {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]

# The patch is found with scan held off, so it may take a buffer or inverter
# that also carries a chain's scan data for its logic. Each scan input's
# source flop and inversion are noted before the patch, and a link that the
# patch takes away is put back with a new buffer or inverter from the same
# flop.
proc scan_source {net} {
  set parity 0
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $parity]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return [list flop [$inst getName] $parity]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan inputs of the flops and the scan outputs of the block
proc scan_sinks {} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      dict set sinks "pin [$inst getName]" [scan_source [$scan_in getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set sinks "port [$bterm getName]" [scan_source [$bterm getNet]]
    }
  }
  return $sinks
}

set scan_sources [scan_sinks]

# The base marks its reset trees and the shared tie nets of the macros
# dont_touch, so that its later repairs leave them. New registers join the
# reset trees, so the nets are freed; their buffers stay marked.
set freed 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 972 "freed $freed dont_touch nets for the patch"

set before [net_pins]
global_route -start_incremental
source $::env(ECO_PATCH)

set relinked 0
set scan_now [scan_sinks]
dict for {sink source} $scan_sources {
  lassign $sink sink_kind name
  if {$source eq "" || ![dict exists $scan_now $sink] || [dict get $scan_now $sink] eq $source} continue
  if {$sink_kind eq "pin"} {
    set term [[$block findInst $name] findITerm SCD]
  } else {
    set term [$block findBTerm $name]
  }
  lassign $source kind from parity
  if {$kind eq "port"} {
    set from_net [[$block findBTerm $from] getNet]
  } else {
    set from_net [[[$block findInst $from] findITerm Q] getNet]
  }
  set cell scan_link_$relinked
  eco_cell $cell [expr {$parity ? "sg13g2_inv_1" : "sg13g2_buf_1"}] logic
  eco_net ${cell}_net
  set link_net [$block findNet ${cell}_net]
  if {$sink_kind eq "pin"} {
    if {[$term getNet] ne "NULL"} {
      lappend ::touched_nets [[$term getNet] getName]
      $term disconnect
    }
    $term connect $link_net
    set driven $link_net
  } else {
    # the port keeps its net, whose old driver and loads move to the new net
    set driven [$term getNet]
    lappend ::touched_nets [$driven getName]
    foreach iterm [$driven getITerms] {
      $iterm disconnect
      $iterm connect $link_net
    }
  }
  [[$block findInst $cell] findITerm A] connect $from_net
  [[$block findInst $cell] findITerm [expr {$parity ? "Y" : "X"}]] connect $driven
  utl::info FLW 969 "scan: $name takes its scan data from $from again through $cell"
  incr relinked
}
foreach name [lsort -unique $::touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 956 "patch: [llength $::new_cells] cells added, [llength $::new_registers] of them scan flops"
save_step 6_eco_1_patch

# placement
# Each new cell starts at the mean place of the fixed pins on its nets, and
# cells among new cells only at the mean of their neighbours.
set new_set [dict create]
foreach name $::new_cells {
  dict set new_set $name 1
}
set fanout_bound 24
set pull [dict create]
set target [dict create]
foreach name $::new_cells {
  set inst [$block findInst $name]
  set fixed_x 0
  set fixed_y 0
  set fixed 0
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $fanout_bound} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $new_set [$neighbour getName]]} {
        lappend links [$neighbour getName]
      } else {
        set box [$neighbour getBBox]
        incr fixed_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr fixed_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr fixed
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr fixed_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr fixed_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr fixed
    }
  }
  dict set pull $name [list $fixed_x $fixed_y $fixed $links]
}
set sum_x 0
set sum_y 0
set count 0
dict for {name entry} $pull {
  lassign $entry x y fixed
  if {$fixed > 0} {
    set sum_x [expr {$sum_x + $x / double($fixed)}]
    set sum_y [expr {$sum_y + $y / double($fixed)}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 957 "no new cell has a placed neighbour"
}
foreach name $::new_cells {
  dict set target $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc relax {pull target pinned} {
  for {set round 0} {$round < 30} {incr round} {
    foreach name $::new_cells {
      if {[dict exists $pinned $name]} continue
      lassign [dict get $pull $name] x y fixed links
      set total_x [expr {double($x)}]
      set total_y [expr {double($y)}]
      set weight $fixed
      foreach link $links {
        lassign [dict get $target $link] link_x link_y
        set total_x [expr {$total_x + $link_x}]
        set total_y [expr {$total_y + $link_y}]
        incr weight
      }
      if {$weight > 0} {
        dict set target $name [list [expr {$total_x / $weight}] [expr {$total_y / $weight}]]
      }
    }
  }
  return $target
}
set target [relax $pull $target {}]

# clock leaves
# A new register joins a leaf of its own clock that has room under the
# fanout limit, with no inversion on the way, so that the tree gets no new
# buffer.
set fanout_limit 8

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where the ECO names registers of the start, its registers join only the
# leaves that clock one of them, which the clock tree holds with room.
set ::held_registers {}
if {[info exists ::env(ECO_HELD_REGISTERS)]} {
  foreach pattern [split $::env(ECO_HELD_REGISTERS)] {
    if {$pattern ne ""} {
      lappend ::held_registers $pattern
    }
  }
}

proc is_held {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::held_registers {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc leaves_of {root} {
  set block [ord::get_db_block]
  lassign $root kind name
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [output_net [$block findInst $name]]
  }
  set pending [list [list $net 0]]
  set leaves {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set leaf 0
    set held [expr {[llength $::held_registers] == 0}]
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [centre $inst]
      if {![$iterm isInputSignal]} continue
      if {[is_tree_cell $inst] && ![is_gate $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          set flip [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
          lappend pending [list $next [expr {$inverted ^ $flip}]]
        }
      } elseif {![is_gate $inst]} {
        set leaf 1
        if {!$held && [is_held $inst]} {
          set held 1
        }
      }
    }
    if {$leaf && $held && !$inverted} {
      lappend leaves [list $net $places]
    }
  }
  return $leaves
}

# synchronizers
# Two new registers on one clock, where the first drives nothing but the D
# of the second, are taken as stages of a synchronizer. The stages of each
# share one leaf and are pinned side by side, so that no wire between them
# eats into the resolution time.
set request_of [dict create]
foreach request $::clock_requests {
  dict set request_of [lindex $request 0] $request
}
set next_stage [dict create]
set previous_stage [dict create]
dict for {name request} $request_of {
  set output [[$block findInst $name] findITerm Q]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} continue
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {$load eq $name || [[$iterm getMTerm] getName] ne "D" || ![dict exists $request_of $load]} continue
    if {[lindex [dict get $request_of $load] 2] ne [lindex $request 2]} continue
    dict set next_stage $name $load
    dict set previous_stage $load $name
  }
}
set stage_chains [dict create]
dict for {name load} $next_stage {
  if {[dict exists $previous_stage $name]} continue
  set chain [list $name]
  while {[dict exists $next_stage [lindex $chain end]] && [llength $chain] <= [dict size $next_stage]} {
    lappend chain [dict get $next_stage [lindex $chain end]]
  }
  dict set stage_chains $name $chain
}

# The RTL names the stages u_sync_*, which must agree with the structure.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
set staged [dict create]
dict for {head chain} $stage_chains {
  set owners [lsort -unique [lmap stage $chain {regsub {\.[^.]+$} [plain_name $stage] ""}]]
  if {[llength $owners] != 1 || ![regexp {(^|\.)u_sync_[^.]+$} [lindex $owners 0]]} {
    utl::warn FLW 971 "synchronizer: [join $chain { -> }] are chained as stages but not named as one u_sync_* instance"
  }
  foreach stage $chain {
    dict set staged $stage 1
  }
}
foreach name [dict keys $request_of] {
  if {[regexp {(^|\.)u_sync_[^.]+\.} [plain_name $name]] && ![dict exists $staged $name]} {
    utl::warn FLW 971 "synchronizer: $name is named as a stage but has no new stage next to it"
  }
}

# Each register, or each synchronizer as a whole, takes the nearest leaf
# with room from its place among its logic, and is then pinned beside that
# leaf's nearest pin while the logic settles again. The distance to a leaf
# is that to its nearest pin, driver or sink.
proc nearest_leaf {leaves taken x y room} {
  set best ""
  set best_distance inf
  set best_place ""
  foreach leaf $leaves {
    lassign $leaf net places
    set used [expr {[dict exists $taken [$net getId]] ? [dict get $taken [$net getId]] : 0}]
    if {[llength [$net getITerms]] - 1 + $used + $room > $::fanout_limit} continue
    foreach place $places {
      lassign $place pin_x pin_y
      set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_place $place
      }
    }
  }
  return [list $best $best_distance $best_place]
}

set leaf_cache [dict create]
set taken [dict create]
set pinned [dict create]
set synchronizers {}
foreach request $::clock_requests {
  lassign $request name pin root
  if {[dict exists $staged $name] && ![dict exists $stage_chains $name]} continue
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [leaves_of $root]
  }
  set stages [list $name]
  if {[dict exists $stage_chains $name]} {
    set stages [dict get $stage_chains $name]
  }
  set x 0.0
  set y 0.0
  foreach stage $stages {
    lassign [dict get $target $stage] stage_x stage_y
    set x [expr {$x + $stage_x / [llength $stages]}]
    set y [expr {$y + $stage_y / [llength $stages]}]
  }
  lassign [nearest_leaf [dict get $leaf_cache $root] $taken $x $y [llength $stages]] best best_distance best_place
  if {$best eq ""} {
    utl::error FLW 959 "no leaf of $root has room for [join $stages {, }]"
  }
  dict incr taken [$best getId] [llength $stages]

  # stages in a row, centred on the leaf's pin, in the order of the chain
  lassign $best_place place_x place_y
  set width 0
  foreach stage $stages {
    incr width [[[$block findInst $stage] getMaster] getWidth]
  }
  set left [expr {$place_x - $width / 2.0}]
  foreach stage $stages {
    set stage_width [[[$block findInst $stage] getMaster] getWidth]
    lassign [dict get $target $stage] stage_x stage_y
    set distance [expr {[llength $stages] == 1 ? $best_distance : hypot($place_x - $stage_x, $place_y - $stage_y)}]
    dict set pinned $stage [list $best [lindex [dict get $request_of $stage] 1] $distance]
    dict set target $stage [list [expr {$left + $stage_width / 2.0}] $place_y]
    set left [expr {$left + $stage_width}]
  }
  if {[llength $stages] > 1} {
    lappend synchronizers $stages
  }
}
set target [relax $pull $target $pinned]

# reset trees
# The patch puts a new register's clear on a net of the reset tree that it
# picks before the register has a place, and that net can lie hundreds of
# microns away. The load repair then strung buffers along the reset net to
# reach the register. The clear moves to the nearest net of its tree that
# drives clears and has room, where that is nearer.
set ::reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]
proc reset_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::new_cells [[$iterm getInst] getName]] < 0} {
      lappend places [reset_tree_center [$iterm getInst]]
    }
  }
  return $places
}
set reset_tree_of [dict create]
set reset_leaves [dict create]
foreach sync {u_rst_clk u_rst_pclk} {
  set network [reset_tree_trace [[reset_tree_output [reset_tree_mux $sync]] getNet]]
  foreach net [dict get $network nets] {
    dict set reset_tree_of [$net getId] $sync
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict lappend reset_leaves $sync [list $net [reset_places $net]]
        break
      }
    }
  }
}
set moved_clears 0
foreach name $::new_cells {
  set clear [[$block findInst $name] findITerm RESET_B]
  if {$clear eq "NULL" || [set old [$clear getNet]] eq "NULL" || ![dict exists $reset_tree_of [$old getId]]} continue
  lassign [dict get $target $name] x y
  lassign [nearest_leaf [list [list $old [reset_places $old]]] [dict create] $x $y 0] kept old_distance
  $clear disconnect
  lassign [nearest_leaf [dict get $reset_leaves [dict get $reset_tree_of [$old getId]]] [dict create] $x $y 1] \
    best best_distance
  if {$best eq "" || $best_distance >= $old_distance} {
    $clear connect $old
    continue
  }
  $clear connect $best
  incr moved_clears
  set old_place [expr {$old_distance == inf ? "a net over the fanout limit" : [format "%.1f um" [expr {$old_distance / $micron}]]}]
  utl::info FLW 974 "reset: $name leaves [$old getName] for [$best getName],\
    [format %.1f [expr {$best_distance / $micron}]] um from its place against $old_place"
}
utl::info FLW 975 "reset: $moved_clears clears of new registers moved to a nearer net of their tree"

# Fill goes only where new cells are to be legalized, with every other cell
# locked, so that the rest of the rows stays as it was.
proc clear_fill {names {margin 10}} {
  set block [ord::get_db_block]
  set window [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Repairs may shift cells of the start to make room; those go back to their
# places, and only new cells are legalized round them.
proc legalize_new {start_cells} {
  set block [ord::get_db_block]
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      lappend restored $name
    }
  }
  if {[llength $restored] > 0} {
    clear_fill $restored 0
    utl::info FLW 967 "placement: [llength $restored] cells of the start put back in their places"
  }
  set fresh {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![is_fill $inst] && [lsearch -exact $::placed_cells $name] < 0} {
      lappend fresh $name
    }
  }
  # Where a crowd of new cells finds no room at hand, the cells that went
  # far go back to their places and the fill round them is cleared wider.
  set origins [dict create]
  foreach name $fresh {
    dict set origins $name [[$block findInst $name] getLocation]
  }
  set removed 0
  set far $fresh
  set limit [expr {30 * [$block getDbUnitsPerMicron]}]
  foreach margin {10 25 60} {
    foreach name $far {
      [$block findInst $name] setLocation {*}[dict get $origins $name]
    }
    incr removed [clear_fill $far $margin]
    set locked {}
    foreach inst [$block getInsts] {
      if {([dict exists $start_cells [$inst getName]] || [is_fill $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set far {}
    foreach name $fresh {
      lassign [dict get $origins $name] x y
      lassign [[$block findInst $name] getLocation] new_x new_y
      if {hypot($new_x - $x, $new_y - $y) > $limit} {
        lappend far $name
      }
    }
    if {[llength $far] == 0} break
  }
  check_placement -verbose
  foreach name $fresh {
    lappend ::placed_cells $name
    if {[lsearch -exact $::new_cells $name] < 0} {
      lappend ::new_cells $name
    }
  }
  return $removed
}

foreach name $::new_cells {
  set inst [$block findInst $name]
  lassign [dict get $target $name] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set ::placed_cells {}
set fill_removed [legalize_new $start_cells]
set moved_new 0
foreach name $::new_cells {
  set inst [$block findInst $name]
  lassign [dict get $target $name] x y
  set box [$inst getBBox]
  set moved_new [expr {max($moved_new, hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) / $micron)}]
}
utl::info FLW 958 "placement: $fill_removed fill cells taken out, new cells legalized within [format %.1f $moved_new] um of their targets"

# The legalizer can part the stages of a synchronizer round the cells at
# their leaf. Stages that do not abut go together to the nearest place
# within 60 um of the first stage where only fill stands, side by side in a
# row or stacked in rows above each other, and stay fixed there through the
# later legalizations.
# orientation of the row span at y that holds x to x + width clear of the
# obstacles, or nothing
proc span_free {rows obstacles x y width height} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach span [dict get $rows $y] {
    lassign $span left right orient
    if {$x < $left || $x + $width > $right} continue
    foreach obstacle $obstacles {
      lassign $obstacle bx0 by0 bx1 by1
      if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
        return ""
      }
    }
    return $orient
  }
  return ""
}

proc group_gap {stages} {
  set block [ord::get_db_block]
  set first [lindex $stages 0]
  set box [$first getBBox]
  set window [expr {60 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $window}]
  set y0 [expr {[$box yMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y1 [expr {[$box yMax] + $window}]
  set obstacles {}
  foreach other [$block getInsts] {
    if {$other in $stages || [is_fill $other]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
    lappend obstacles [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
  }

  # placement blockages, such as the keep-out beside the macros
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMax] <= $x0 || [$blockage_box xMin] >= $x1 || [$blockage_box yMax] <= $y0 || [$blockage_box yMin] >= $y1} continue
    lappend obstacles [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
  }
  set width 0
  set widest 0
  foreach stage $stages {
    incr width [[$stage getMaster] getWidth]
    set widest [expr {max($widest, [[$stage getMaster] getWidth])}]
  }
  set height [[$first getMaster] getHeight]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # row spans by bottom edge, with their orientation
  set rows [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient] [$row getSpacing]]
  }

  # side by side in one row, or stacked in rows one above the other
  set candidates {}
  dict for {y spans} $rows {
    if {$y < $y0 || $y > $y1} continue
    foreach span $spans {
      lassign $span left right orient step
      set start [expr {max($left, $x0)}]
      set start [expr {$left + (($start - $left + $step - 1) / $step) * $step}]
      for {set x $start} {$x + $width <= min($right, $x1)} {incr x $step} {
        lappend candidates [list [expr {hypot($x + $width / 2.0 - $centre_x, $y + $height / 2.0 - $centre_y)}] $x $y row]
      }
      for {set x $start} {$x + $widest <= min($right, $x1)} {incr x $step} {
        lappend candidates [list [expr {hypot($x + $widest / 2.0 - $centre_x, $y + $height * [llength $stages] / 2.0 - $centre_y) + 0.5 * $height}] $x $y column]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y layout
    set places {}
    foreach stage $stages {
      set stage_width [[$stage getMaster] getWidth]
      set orient [span_free $rows $obstacles $x $y $stage_width $height]
      if {$orient eq ""} break
      lappend places [list $x $y $orient]
      if {$layout eq "row"} {
        incr x $stage_width
      } else {
        incr y $height
      }
    }
    if {[llength $places] == [llength $stages]} {
      return $places
    }
  }
  return ""
}

proc stages_abut {stages} {
  for {set index 1} {$index < [llength $stages]} {incr index} {
    set previous [lindex $stages [expr {$index - 1}]]
    set inst [lindex $stages $index]
    lassign [$previous getLocation] previous_x previous_y
    lassign [$inst getLocation] x y
    set height [[$previous getMaster] getHeight]
    set beside [expr {$y == $previous_y && ($x == $previous_x + [[$previous getMaster] getWidth] \
      || $x + [[$inst getMaster] getWidth] == $previous_x)}]
    set stacked [expr {$x == $previous_x && abs($y - $previous_y) == $height}]
    if {!$beside && !$stacked} {
      return 0
    }
  }
  return 1
}

set regrouped {}
foreach names $synchronizers {
  set stages [lmap name $names {$block findInst $name}]
  if {[stages_abut $stages]} continue
  set places [group_gap $stages]
  if {$places eq ""} {
    utl::warn FLW 973 "placement: no free span beside [lindex $names 0] for its [llength $names] stages"
    continue
  }
  foreach inst $stages place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend regrouped [$inst getName]
  }
}
if {[llength $regrouped] > 0} {
  set fill_removed [clear_fill $regrouped 0]
  set ::placed_cells [concat $::placed_cells $regrouped]
  incr fill_removed [legalize_new $start_cells]
  utl::info FLW 970 "placement: [llength $regrouped] synchronizer stages placed again side by side, $fill_removed more fill cells taken out"
}
save_step 6_eco_2_place

# clock leaves
dict for {name entry} $pinned {
  lassign $entry net pin distance
  set inst [$block findInst $name]
  [$inst findITerm $pin] connect $net
  lassign [centre $inst] x y
  set nearest inf
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [centre [$iterm getInst]] pin_x pin_y
    set nearest [expr {min($nearest, hypot($pin_x - $x, $pin_y - $y))}]
  }
  utl::info FLW 960 "clock: $name joins [$net getName], now [expr {[llength [$net getITerms]] - 1}] sinks, [format %.1f [expr {$nearest / $micron}]] um from its nearest pin, [format %.1f [expr {$distance / $micron}]] um from its logic"
}

# scan chains
# A new scan flop goes into the chain just ahead of the nearest scan flop
# of its clock, whose scan input it takes over, so that no chain changes
# its ends.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set port_of_net [dict create]
proc cached_clock_port {net} {
  global port_of_net
  if {![dict exists $port_of_net [$net getId]]} {
    dict set port_of_net [$net getId] [clock_port $net]
  }
  return [dict get $port_of_net [$net getId]]
}

set new_register_set [dict create]
foreach name $::new_registers {
  dict set new_register_set $name 1
}
set chain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $new_register_set [$inst getName]]} continue
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  set box [$inst getBBox]
  lappend chain_flops [list $inst [cached_clock_port $clock] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach name $::new_registers {
  set inst [$block findInst $name]
  set port [cached_clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach entry $chain_flops {
    lassign $entry flop flop_port flop_x flop_y
    if {$flop_port ne $port} continue
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no scan flop on $port for $name"
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm Q] connect $output
  }
  set scan_in [$best findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $output
  [$inst findITerm SCD] connect $previous

  # the scan enable of the nearest flop whose enable net has room
  set enable ""
  foreach entry [lsort -real -index 0 [lmap entry $chain_flops {
      lassign $entry flop flop_port flop_x flop_y
      list [expr {hypot($flop_x - $x, $flop_y - $y)}] $flop}]] {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 < $fanout_limit} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    utl::error FLW 966 "no scan enable net with room for $name"
  }
  [$inst findITerm SCE] connect $enable
  lappend chain_flops [list $inst $port $x $y]
  utl::info FLW 962 "scan: $name goes ahead of [$best getName] on $port, [format %.1f [expr {$best_distance / $micron}]] um away"
}
global_connect
save_step 6_eco_3_tree_scan

# The nets of new cells are repaired for slew, load and fanout on placement
# estimates, and every other cell and net is held. A net that new loads
# take over the fanout limit may so get a buffer. Timing repair later takes
# only the nets that new cells drive, so that no old path gets slower.
# The signal nets that the patch rewired stay open to buffering as well,
# while their old drivers and loads are held: an old net that takes old
# loads from another net can become long. Clock, reset and clock-gate nets
# stay held.
proc hold_all_but_new {{outputs_only 0}} {
  set block [ord::get_db_block]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [lsort -unique $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set held 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK RESET_B GATE}} {
        set held 1
      }
    }
    if {!$held} {
      unset_dont_touch [sta::db_net_to_sta $net]
    }
  }
  foreach name $::new_cells {
    set inst [sta::db_inst_to_sta [$block findInst $name]]
    unset_dont_touch $inst
    foreach pin [get_pins -of_objects $inst] {
      if {$outputs_only && [get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ![get_property $pin is_clock]} {
        unset_dont_touch $net
      }
    }
  }
}

hold_all_but_new
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# A buffer that the repair puts on a net of the start, to carry it to new
# loads, goes beside the net's old driver, so that the old net gains no wire.
# The old driver is held, and a long new branch on it can take a macro pin
# over its slew.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [is_fill $inst]} continue
  if {[lsearch -exact $::new_cells [$inst getName]] >= 0} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      utl::info FLW 968 "placement: [$inst getName] goes beside [[$iterm getInst] getName], the old driver of [$net getName]"
    }
  }
}
legalize_new $start_cells
save_step 6_eco_3_repair

# routing
set rerouted [reroute_changed $before]
utl::info FLW 963 "routing: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
save_step 6_eco_4_route

# timing
# The whole design is timed from the extraction of the routed patch, and
# the paths through new cells are reported apart.
proc new_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $::new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
  }
  return $pins
}

proc new_path_slack {kind corner} {
  # Paths come one a group, in the order of the groups, unless sorted.
  set paths [find_timing_paths -through [new_pins] -path_delay $kind -corner $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_new_paths {label} {
  set setup [new_path_slack max slow]
  set hold [expr {min([new_path_slack min slow], [new_path_slack min fast])}]
  puts [format "%s new paths: setup %.3f (slow), hold %.3f" $label $setup $hold]
  return [list $setup $hold]
}

proc electrical_violations {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "$label electrical: $slew slew and $cap capacitance violations"
  if {$slew + $cap > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [expr {$slew + $cap}]
}

extract_routed $reports/eco.spef
report_routed "patched"
lassign [report_new_paths "patched"] setup hold
set electrical [electrical_violations "patched"]

# Where the new paths miss, or a pin is over its slew or load on the routed
# wires, only new cells are sized or buffered, on the nets that they reach
# for slew and load and on the nets that they drive for timing, and the rest
# of the design is held as routed. A new load on a long net to a macro pin
# can take the pin over its slew on the routed wire where the placement
# estimate passed it, so this repair keeps a margin.
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup < 0 || $hold < $hold_margin || $electrical > 0} {
  global_route -start_incremental
  set before [net_pins]

  # Timing is repaired on the extraction that found the miss, ahead of the
  # load repair on global routes. The global-route estimate can read a long
  # routed path some tenths of a nanosecond faster, and a repair on it then
  # leaves a small miss alone.
  hold_all_but_new 1
  repair_timing -setup_margin 0 -hold_margin $hold_margin -skip_remap
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  hold_all_but_new
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  legalize_new $start_cells
  utl::info FLW 965 "repair: [reroute_changed $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  extract_routed $reports/eco.spef
  report_routed "repaired"
  report_new_paths "repaired"
  electrical_violations "repaired"
  save_step 6_eco_4_repair
}

# Antenna repair reroutes only what it changes, for a few rounds at most.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/6_eco_antennas.log
save_step 6_eco_5_antenna

# fill and supply
filler_placement $fill_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# count against the start
set added 0
set removed 0
set resized 0
set moved 0
set seen [dict create]
set listing [open $reports/6_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    puts $listing "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $listing "resized $name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts $listing "moved $name $location [$inst getLocation]"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $seen $name]} {
    incr removed
    puts $listing "removed $name [lindex [dict get $start_cells $name] 0]"
  }
}
close $listing
utl::info FLW 964 "cells against the start: $added added, $removed removed, $resized resized, $moved moved"

# distance between the stages of each synchronizer, as placed
foreach stages $synchronizers {
  for {set index 1} {$index < [llength $stages]} {incr index} {
    set first [lindex $stages [expr {$index - 1}]]
    set second [lindex $stages $index]
    lassign [centre [$block findInst $first]] first_x first_y
    lassign [centre [$block findInst $second]] second_x second_y
    puts [format "final synchronizer: %s to %s, %.1f um apart on %s" $first $second \
      [expr {hypot($second_x - $first_x, $second_y - $first_y) / $micron}] \
      [[[[$block findInst $second] findITerm CLK] getNet] getName]]
  }
}

extract_routed $reports/eco.spef
report_routed "final"
report_new_paths "final"
file delete $reports/eco.spef

save_step 6_eco_6_fill
write_db $results/6_final.odb

# The DEF leaves out routing obstructions, as the stock flow's final DEF
# does, and the database keeps them for the next ECO.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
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
