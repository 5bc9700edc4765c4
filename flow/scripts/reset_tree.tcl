# Each reset synchronizer's release net, from its test-mode mux to the
# RESET_B pins, is rebuilt as a balanced buffer tree and kept from later
# repairs, which otherwise grow it into long fanout chains.

set ::reset_tree_fanout 8

# Above the second level a buffer drives at most four, which keeps the long
# upper nets short enough for their drivers to hold them against coupling.
set ::reset_tree_upper_fanout 4

# Repeaters every 400 um of estimated branch, since a long branch held by one
# driver drew coupling warnings from the repairs.
set ::reset_tree_reach 400
set ::reset_tree_slew_target 0.5
set ::reset_tree_mux_reach 200

# Buffers by drive, each with the load it is first given (pF). The budgets are
# an eighth of the Liberty capacitance limits, so the estimate of a star net
# leaves room for the wire's resistance.
set ::reset_tree_buffers {sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}

proc reset_tree_corner {} {
  set corner [sta::find_corner slow]
  if {$corner eq "NULL"} {
    set corner [sta::cmd_corner]
  }
  return $corner
}

proc reset_tree_role {inst} {
  global reset_tree_roles
  set master [[$inst getMaster] getName]
  if {![info exists reset_tree_roles($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set role ""
    if {$cell ne ""} {
      if {[$cell is_buffer]} {
        set role buffer
      } elseif {[$cell is_inverter]} {
        set role inverter
      }
    }
    set reset_tree_roles($master) $role
  }
  return $reset_tree_roles($master)
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_tree_is_mux {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach pin {A0 A1 S X} {
    if {$pin ni $pins} {
      return 0
    }
  }
  return 1
}

# The release flop is the synchronizer's flop whose output reaches a mux data
# input, through buffers only.
proc reset_tree_mux {sync} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${sync}.*" $name] && ![string match "${sync}/*" $name]} continue
    if {[reset_tree_role $inst] ne ""} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set nets [list [$output getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          if {[reset_tree_is_mux $load] && [[$iterm getMTerm] getName] in {A0 A1}} {
            if {$load ni $found} {
              lappend found $load
            }
          } elseif {[reset_tree_role $load] eq "buffer"} {
            set next [reset_tree_output $load]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "$sync: [llength $found] test-mode muxes after the release flop, expected 1"
  }
  return [lindex $found 0]
}

# buffers, inverters and sinks below a net, each sink with its inversion count
proc reset_tree_trace {root} {
  set repeaters {}
  set nets {}
  set sinks {}
  set levels 0
  set front [list [list $root 0 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net depth inversions
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set role [reset_tree_role $inst]
      set output [reset_tree_output $inst]
      if {$role ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend repeaters $inst
        set levels [expr {max($levels, $depth + 1)}]
        lappend front [list [$output getNet] [expr {$depth + 1}] \
          [expr {$inversions + ($role eq "inverter")}]]
      } else {
        lappend sinks [list $iterm $inversions]
      }
    }
  }
  return [dict create repeaters $repeaters nets $nets sinks $sinks levels $levels]
}

proc reset_tree_pin_cap {iterm} {
  set inst [$iterm getInst]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0.0
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [expr {[$port capacitance NULL max] * 1e12}]
}

# Recursive bisection along the longer side into count groups, each of at
# most fanout points. A point is {iterm x y}.
proc reset_tree_split {points count fanout} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set total [llength $points]
  set first_count [expr {$count / 2}]
  set second_count [expr {$count - $first_count}]
  set first_size [expr {round(double($total) * $first_count / $count)}]
  set first_size [expr {min($first_size, $fanout * $first_count)}]
  set first_size [expr {max($first_size, $total - $fanout * $second_count)}]
  return [concat \
    [reset_tree_split [lrange $sorted 0 $first_size-1] $first_count $fanout] \
    [reset_tree_split [lrange $sorted $first_size end] $second_count $fanout]]
}

proc reset_tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_tree_remove {sync root} {
  set network [reset_tree_trace $root]
  set removed [llength [dict get $network repeaters]]
  set buffers {}
  set inverters {}
  foreach inst [dict get $network repeaters] {
    if {[reset_tree_role $inst] eq "buffer"} {
      lappend buffers [$inst getName]
    } else {
      lappend inverters $inst
    }
  }
  foreach sink [dict get $network sinks] {
    if {[lindex $sink 1] % 2} {
      error "$sync: [[[lindex $sink 0] getInst] getName] sees the reset inverted"
    }
  }

  # Buffers of an earlier tree are dont_touch and would be kept.
  foreach inst [dict get $network repeaters] {
    $inst setDoNotTouch 0
  }
  foreach net [dict get $network nets] {
    $net setDoNotTouch 0
  }

  # With no names, remove_buffers takes every buffer of the design, the clock
  # tree's included.
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # Inverters come in pairs here, as no sink is inverted, so their sinks move
  # to the root net and the inverters go.
  if {[llength $inverters]} {
    set root [[reset_tree_output [reset_tree_mux $sync]] getNet]
    set network [reset_tree_trace $root]
    foreach sink [dict get $network sinks] {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    foreach net [lrange [dict get $network nets] 1 end] {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    foreach inst [dict get $network repeaters] {
      odb::dbInst_destroy $inst
    }
  }

  set root [[reset_tree_output [reset_tree_mux $sync]] getNet]
  set left [llength [dict get [reset_tree_trace $root] repeaters]]
  if {$left} {
    error "$sync: $left buffers or inverters left on the reset network"
  }
  return $removed
}

# A branch as the points that it passes: straight, or round the first macro
# that the straight line crosses, by the shortest of the four sides.
proc reset_tree_crosses {box from to} {
  lassign $box x0 y0 x1 y1
  lassign $from ax ay
  lassign $to bx by
  for {set step 1} {$step < 64} {incr step} {
    set x [expr {$ax + ($bx - $ax) * $step / 64.0}]
    set y [expr {$ay + ($by - $ay) * $step / 64.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc reset_tree_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc reset_tree_path {from to boxes} {
  lassign $from ax ay
  lassign $to bx by
  foreach box $boxes {
    if {![reset_tree_crosses $box $from $to]} continue
    lassign $box x0 y0 x1 y1
    set best [list $from $to]
    set best_length -1
    foreach path [list \
      [list $from [list $x0 $ay] [list $x0 $by] $to] [list $from [list $x1 $ay] [list $x1 $by] $to] \
      [list $from [list $ax $y0] [list $bx $y0] $to] [list $from [list $ax $y1] [list $bx $y1] $to]] {
      set clear 1
      foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        if {[reset_tree_crosses $box $a $b]} {
          set clear 0
        }
      }
      set length [reset_tree_length $path]
      if {$clear && ($best_length < 0 || $length < $best_length)} {
        set best $path
        set best_length $length
      }
    }
    return $best
  }
  return [list $from $to]
}

# the point at a distance along a path
proc reset_tree_along {path distance} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg && $leg > 0} {
      set share [expr {double($distance) / $leg}]
      return [list [expr {round($ax + ($bx - $ax) * $share)}] [expr {round($ay + ($by - $ay) * $share)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# macros, each grown by a margin, as the router's detours see them
proc reset_tree_macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# macros and placement blockages, the halos and the keep-out included
proc reset_tree_obstacles {} {
  set block [ord::get_db_block]
  set boxes [reset_tree_macro_boxes 0]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc reset_tree_inside {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# A buffer whose centroid falls on a macro or a blockage is moved just past
# the edge from which its paths to the loads, taken round macros, are
# shortest. Left there, legalization pushed it to an edge that no branch
# length had been judged from, and its wires ran round the macro with no
# repeater.
proc reset_tree_site {point targets obstacles boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set clearance [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set found {}
    foreach box $obstacles {
      if {[reset_tree_inside $box $point]} {
        set found $box
        break
      }
    }
    if {$found eq ""} {
      return $point
    }
    lassign $found x0 y0 x1 y1
    lassign $point x y
    set best {}
    set best_length -1
    foreach candidate [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
        [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      set length 0
      foreach target $targets {
        set length [expr {$length + [reset_tree_length [reset_tree_path $candidate $target $boxes]]}]
      }
      if {$best_length < 0 || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
    if {$best eq ""} {
      return $point
    }
    set point $best
  }
  return $point
}

proc reset_tree_build {sync} {
  global reset_tree_fanout reset_tree_upper_fanout reset_tree_buffers reset_tree_mux_reach reset_tree_reach
  set block [ord::get_db_block]
  set corner [reset_tree_corner]
  set wire_cap [expr {[rsz::wire_signal_capacitance $corner] * 1e6}]
  set micron [$block getDbUnitsPerMicron]

  set boxes [reset_tree_macro_boxes [expr {5 * $micron}]]
  set obstacles [reset_tree_obstacles]

  set removed [reset_tree_remove $sync [[reset_tree_output [reset_tree_mux $sync]] getNet]]
  set mux [reset_tree_mux $sync]
  set root [[reset_tree_output $mux] getNet]

  set points {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend points [list $iterm {*}[reset_tree_center [$iterm getInst]]]
    }
  }
  if {[llength $points] == 0} {
    error "$sync: no RESET_B pin on [$root getName]"
  }
  set sink_count [llength $points]

  # levels from the sinks up, until one buffer is left for the mux to drive
  set buffers {}
  set nets [list $root]
  set level 0
  while {1} {
    incr level
    set fanout [expr {$level <= 2 ? $reset_tree_fanout : $reset_tree_upper_fanout}]
    set count [expr {([llength $points] + $fanout - 1) / $fanout}]
    set groups [reset_tree_split $points $count $fanout]
    set points {}
    set index 0
    foreach group $groups {
      set x [expr {round(1.0 * [tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group])}]
      set y [expr {round(1.0 * [tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group])}]
      set targets [lmap point $group {lrange $point 1 2}]
      lassign [reset_tree_site [list $x $y] $targets $obstacles $boxes] x y

      # load of a star net from the buffer, with wires round the macros
      set load 0.0
      foreach point $group {
        lassign $point iterm px py
        set length [reset_tree_length [reset_tree_path [list $x $y] [list $px $py] $boxes]]
        set load [expr {$load + [reset_tree_pin_cap $iterm] + $wire_cap * $length / $micron}]
      }
      foreach {name budget} $reset_tree_buffers {
        set master_name $name
        if {$load <= $budget} break
      }
      set master [[ord::get_db] findMaster $master_name]

      set name "${sync}_reset_${level}_$index"
      set inst [odb::dbInst_create $block $master ${name}_buf]
      set net [odb::dbNet_create $block $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [reset_tree_output $inst] connect $net
      set input [$inst findITerm A]
      lappend points [list $input $x $y]
      lappend buffers $inst
      lappend nets $net
      incr index
    }
    if {[llength $points] == 1} {
      break
    }
  }

  # A root far from the mux gets a driver beside the mux, because the mux
  # alone gives the long wire a slow edge.
  lassign [lindex $points 0] input x y
  lassign [reset_tree_center $mux] mux_x mux_y
  if {abs($x - $mux_x) + abs($y - $mux_y) > $reset_tree_mux_reach * $micron} {
    incr level
    set master [[ord::get_db] findMaster [lindex $reset_tree_buffers end-1]]
    set name "${sync}_reset_${level}_0"
    set inst [odb::dbInst_create $block $master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $inst setLocation [expr {$mux_x - [$master getWidth] / 2}] [expr {$mux_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $input connect $net
    [reset_tree_output $inst] connect $net
    set input [$inst findITerm A]
    lappend buffers $inst
    lappend nets $net
  }
  $input connect $root

  # Repeaters on every branch that runs further than the reach from its
  # driver, evenly along the branch. A long branch held by one driver drew
  # coupling warnings from the repairs. A branch that would cross a macro
  # is taken round its nearer side, as the router takes it, so that no
  # repeater lands in the macro and is legalized to its far edge.
  set repeater [[ord::get_db] findMaster sg13g2_buf_16]
  set reach [expr {$reset_tree_reach * $micron}]
  set number 0
  foreach net $nets {
    set driver [reset_tree_output $mux]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set from [reset_tree_center [$driver getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set path [reset_tree_path $from [reset_tree_center [$iterm getInst]] $boxes]
      set length [reset_tree_length $path]
      set steps [expr {int(ceil(double($length) / $reach))}]
      if {$steps < 2} continue
      $iterm disconnect
      set load $iterm
      for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        lassign [reset_tree_along $path [expr {$length * double($step) / $steps}]] x y
        set name "${sync}_reset_repeat_[incr number]"
        set inst [odb::dbInst_create $block $repeater ${name}_buf]
        set branch [odb::dbNet_create $block $name]
        $inst setLocation [expr {$x - [$repeater getWidth] / 2}] [expr {$y - [$repeater getHeight] / 2}]
        $inst setPlacementStatus PLACED
        $load connect $branch
        [reset_tree_output $inst] connect $branch
        set load [$inst findITerm A]
        lappend buffers $inst
        lappend nets $branch
      }
      $load connect $net
    }
  }
  return [dict create mux $mux removed $removed sinks $sink_count buffers $buffers nets $nets levels $level \
    repeaters $number]
}

proc reset_tree_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# upsizes a buffer whose net is slower than the target, then checks the
# Liberty limits on every net of the tree
proc reset_tree_check {trees} {
  global reset_tree_buffers reset_tree_slew_target
  set corner [reset_tree_corner]
  set sizes [dict keys $reset_tree_buffers]
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    dict for {sync tree} $trees {
      foreach inst [dict get $tree buffers] {
        set net [[reset_tree_output $inst] getNet]
        set slew [reset_tree_slew $net]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$slew > $reset_tree_slew_target && $size < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
          incr resized
        }
      }
    }
    if {$resized == 0} break
    puts "reset tree: upsized $resized buffers with a slew over $reset_tree_slew_target ns"
    detailed_placement
  }

  set violations 0
  set worst_slew 0.0
  dict for {sync tree} $trees {
    foreach net [dict get $tree nets] {
      with_output_to_variable report \
        {report_check_types -max_slew -max_capacitance -max_fanout -corner [$corner name] -net [$net getName]}
      if {![regexp {\((MET|VIOLATED)\)} $report]} {
        error "$sync: no limit checks read on [$net getName]"
      }
      incr violations [regexp -all {\(VIOLATED\)} $report]
      set worst_slew [expr {max($worst_slew, [reset_tree_slew $net])}]
    }
  }
  if {$violations} {
    error "reset tree: $violations slew, capacitance or fanout violations"
  }
  return $worst_slew
}

proc reset_tree_run {syncs} {
  set trees {}
  foreach sync $syncs {
    dict set trees $sync [reset_tree_build $sync]
  }
  global_connect
  detailed_placement
  check_placement

  set worst_slew [reset_tree_check $trees]

  # Later repairs leave the tree as it is.
  dict for {sync tree} $trees {
    foreach inst [dict get $tree buffers] {
      $inst setDoNotTouch 1
    }
    foreach net [dict get $tree nets] {
      $net setDoNotTouch 1
    }
    set sizes {}
    foreach inst [dict get $tree buffers] {
      dict incr sizes [[$inst getMaster] getName]
    }
    puts [format "reset tree %s: %d sinks, %d buffers removed, %d placed in %d levels with %d repeaters (%s)" $sync \
      [dict get $tree sinks] [dict get $tree removed] [llength [dict get $tree buffers]] \
      [dict get $tree levels] [dict get $tree repeaters] [join [lmap {name count} $sizes {string cat "$count $name"}] ", "]]
  }
  puts [format "reset tree: worst slew %.3f ns at the %s corner" $worst_slew [[reset_tree_corner] name]]
}

# The report sources this file for the tracing alone.
if {![info exists ::reset_tree_trace_only]} {
  reset_tree_run {u_rst_clk u_rst_pclk}
}
