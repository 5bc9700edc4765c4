# synchronizer stages
# The stages of each synchronizer stand side by side and share one clock
# leaf, so that neither a wire nor clock skew between them eats into the
# resolution time. A stage is a register of a u_sync_* or u_rst_* instance
# whose output drives the D pin of the next register of the same instance.

proc sync_plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc sync_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [sync_plain_name $inst]
    if {![regexp {^(.*(^|\.)u_(sync|rst)_[^.]+)\.meta} $name -> owner]} continue
    set chain [list $inst]
    while {1} {
      set output [[lindex $chain end] findITerm Q]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} break
      set next ""
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D" || ![[$load getMaster] isSequential]} continue
        if {[string first "$owner." [sync_plain_name $load]] != 0} continue
        set next $load
      }
      if {$next eq "" || $next in $chain} break
      lappend chain $next
    }
    if {[llength $chain] < 2} {
      utl::error FLW 980 "synchronizer $owner: no second stage found after [sync_plain_name $inst]"
    }
    lappend chains $chain
  }
  if {[llength $chains] == 0} {
    utl::error FLW 981 "no synchronizer found"
  }
  return $chains
}

# a spot for a cell that no held cell, macro or tap cell takes
proc sync_spot_free {x y master skip} {
  set block [ord::get_db_block]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x1} {
      set inside [$row getOrient]
    }
  }
  if {$inside eq 0} {
    return ""
  }
  foreach other [$block getInsts] {
    if {$other eq $skip || [$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$other getBBox]
    if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      return ""
    }
  }
  return $inside
}

# The first stage of each reset synchronizer stands beside its test-mode
# multiplexer, so that the release net from the last stage stays a few
# microns long. Driven by a scan flop across the die, it drew coupling
# warnings from the repairs.
proc sync_place_beside_muxes {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set row_height [$site getHeight]
  foreach chain [sync_chains] {
    set first [lindex $chain 0]
    if {![regexp {^(u_rst_[^.]+)\.} [sync_plain_name $first] -> sync]} continue
    set box [[reset_tree_mux $sync] getBBox]
    set master [$first getMaster]
    set placed 0
    for {set ring 0} {$ring < 40 && !$placed} {incr ring} {
      foreach rows [list $ring [expr {-$ring}]] {
        set y [expr {[$box yMin] + $rows * $row_height}]
        for {set sites 0} {$sites <= 4 * $ring + 8 && !$placed} {incr sites} {
          foreach x [list [expr {[$box xMax] + $sites * $step}] [expr {[$box xMin] - [$master getWidth] - $sites * $step}]] {
            set orient [sync_spot_free $x $y $master $first]
            if {$orient eq ""} continue
            $first setOrient $orient
            $first setLocation $x $y
            set placed 1
            break
          }
        }
        if {$placed} break
      }
    }
    if {!$placed} {
      utl::error FLW 986 "no spot beside the test-mode multiplexer of $sync"
    }
  }
}

# After legal placement each later stage goes against the right edge of the
# stage before, or its left edge, or above or below it. The stages are then
# held (FIRM) and the legalizer moves the cells that they now overlap, so
# that repair and the clock tree's legalization keep the stages in place.
proc sync_place_side_by_side {} {
  set moved 0
  set chains [sync_chains]
  foreach chain $chains {
    [lindex $chain 0] setPlacementStatus FIRM
  }
  foreach chain $chains {
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set previous [lindex $chain [expr {$index - 1}]]
      set inst [lindex $chain $index]
      set master [$inst getMaster]
      set box [$previous getBBox]
      set spots [list \
        [list [$box xMax] [$box yMin]] \
        [list [expr {[$box xMin] - [$master getWidth]}] [$box yMin]] \
        [list [$box xMin] [$box yMax]] \
        [list [$box xMin] [expr {[$box yMin] - [$master getHeight]}]]]
      set placed 0
      foreach spot $spots {
        lassign $spot x y
        set orient [sync_spot_free $x $y $master $inst]
        if {$orient eq ""} continue
        if {[list $x $y] ne [$inst getLocation]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          incr moved
        }
        set placed 1
        break
      }
      if {!$placed} {
        utl::error FLW 982 "no spot beside [sync_plain_name $previous] for [sync_plain_name $inst]"
      }
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  check_placement -verbose
  utl::info FLW 983 "synchronizers: $moved stages moved beside the stage before"
}

# Once the tree is built, a stage on another leaf than the first stage joins
# that leaf, or the whole synchronizer joins the later stage's leaf, where
# the leaf has room under its fanout limit. Both leaves stand next to the
# side-by-side stages, so a sink's arrival changes by a few picoseconds.
proc sync_leaf_limit {net} {
  foreach iterm [$net getITerms] {
    set name [sync_plain_name [$iterm getInst]]
    foreach pattern $::held_registers {
      if {[regexp $pattern $name]} {
        return $::held_limit
      }
    }
  }
  return $::fanout_limit
}

proc sync_sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc sync_share_leaves {} {
  set joined 0
  set apart {}
  foreach chain [sync_chains] {
    set clocks [lmap inst $chain {$inst findITerm CLK}]
    set nets [lsort -unique [lmap iterm $clocks {[$iterm getNet] getId}]]
    if {[llength $nets] == 1} continue
    set target ""
    foreach candidate [lmap iterm $clocks {$iterm getNet}] {
      set moving 0
      foreach iterm $clocks {
        if {[$iterm getNet] ne $candidate} {
          incr moving
        }
      }
      if {[sync_sinks $candidate] + $moving <= [sync_leaf_limit $candidate]} {
        set target $candidate
        break
      }
    }
    if {$target eq ""} {
      lappend apart [sync_plain_name [lindex $chain 0]]
      continue
    }
    foreach iterm $clocks {
      if {[$iterm getNet] ne $target} {
        $iterm disconnect
        $iterm connect $target
        incr joined
      }
    }
  }
  utl::info FLW 984 "synchronizers: $joined stages joined the leaf of the other stage"
  if {[llength $apart] > 0} {
    utl::warn FLW 985 "synchronizers on two leaves without room to join: [join $apart {, }]"
  }
}
