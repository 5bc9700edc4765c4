# The reset trees space their repeaters by lengths judged at placement, and
# the router can take a branch round a crowded channel at several times that
# length. A branch is therefore measured again on its route, and one that
# runs beyond the tree's reach gets repeaters along that route. The procs
# use those of reset_tree.tcl.

proc reset_split_pin {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_split_grid {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set ::reset_split_xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ::reset_split_ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
}

# gcells under a net's guides
proc reset_split_cells {net} {
  set xs $::reset_split_xs
  set ys $::reset_split_ys
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set first_column [lsearch -integer -sorted -bisect $xs [$box xMin]]
    set last_column [lsearch -integer -sorted -bisect $xs [expr {[$box xMax] - 1}]]
    set first_row [lsearch -integer -sorted -bisect $ys [$box yMin]]
    set last_row [lsearch -integer -sorted -bisect $ys [expr {[$box yMax] - 1}]]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        dict set cells "$column $row" 1
      }
    }
  }
  return $cells
}

proc reset_split_centre {column row} {
  set x0 [lindex $::reset_split_xs $column]
  set x1 [lindex $::reset_split_xs $column+1]
  set y0 [lindex $::reset_split_ys $row]
  set y1 [lindex $::reset_split_ys $row+1]
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# the covered gcell nearest to a point
proc reset_split_nearest {cells point} {
  lassign $point x y
  set best ""
  set best_distance -1
  foreach key [dict keys $cells] {
    lassign [reset_split_centre {*}$key] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# pin to pin through the guides, empty where they do not join
proc reset_split_route {cells from to} {
  if {[dict size $cells] == 0} {
    return {}
  }
  set start [reset_split_nearest $cells $from]
  set goal [reset_split_nearest $cells $to]
  set previous [dict create $start ""]
  set front [list $start]
  while {[llength $front] && ![dict exists $previous $goal]} {
    set next {}
    foreach key $front {
      lassign $key column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set neighbour "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $cells $neighbour] && ![dict exists $previous $neighbour]} {
          dict set previous $neighbour $key
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  if {![dict exists $previous $goal]} {
    return {}
  }
  set path [list $to]
  for {set key $goal} {$key ne ""} {set key [dict get $previous $key]} {
    lappend path [reset_split_centre {*}$key]
  }
  lappend path $from
  return [lreverse $path]
}

# loads routed beyond the reach, longest first
proc reset_split_find {syncs reach} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  reset_split_grid
  set branches {}
  set measured 0
  foreach sync $syncs {
    set root [[reset_tree_output [reset_tree_mux $sync]] getNet]
    foreach net [dict get [reset_tree_trace $root] nets] {
      if {[$net getWire] eq "NULL"} {
        error "reset split: [$net getName] has no routed wire"
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set from [reset_split_pin $driver]
      set cells [reset_split_cells $net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set to [reset_split_pin $iterm]
        set path [reset_split_route $cells $from $to]
        if {[llength $path] == 0} {
          error "reset split: the guides of [$net getName] do not join its driver to\
            [[$iterm getInst] getName]"
        }
        incr measured
        set length [reset_tree_length $path]
        if {$length > $reach * $micron} {
          lappend branches [list $sync $net $iterm $path $length]
        }
      }
    }
  }
  utl::info FLW 936 "reset split: $measured branches measured on their routes,\
    [llength $branches] beyond [format %.0f $reach] um"
  return [lsort -integer -decreasing -index 4 $branches]
}

proc reset_split_name {sync} {
  set block [ord::get_db_block]
  while {1} {
    set name "${sync}_reset_split_[incr ::reset_split_count]"
    if {[$block findNet $name] eq "NULL" && [$block findInst ${name}_buf] eq "NULL"} {
      return $name
    }
  }
}

# repeaters evenly along each route
proc reset_split_apply {branches reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set repeater [[ord::get_db] findMaster sg13g2_buf_16]
  set boxes [reset_tree_macro_boxes [expr {5 * $micron}]]
  set obstacles [reset_tree_obstacles]
  set added {}
  foreach branch $branches {
    lassign $branch sync net load path length
    set steps [expr {int(ceil(double($length) / ($reach * $micron)))}]
    set targets [list [lindex $path 0] [lindex $path end]]
    set load_inst [$load getInst]
    set held [$load_inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $load_inst setDoNotTouch 0
    $net setDoNotTouch 0
    $load disconnect
    set current $load
    set chain {}
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set point [reset_tree_along $path [expr {$length * double($step) / $steps}]]
      lassign [reset_tree_site $point $targets $obstacles $boxes] x y
      set name [reset_split_name $sync]
      set inst [odb::dbInst_create $block $repeater ${name}_buf]
      set branch_net [odb::dbNet_create $block $name]
      $inst setLocation [expr {$x - [$repeater getWidth] / 2}] [expr {$y - [$repeater getHeight] / 2}]
      $inst setPlacementStatus PLACED
      $current connect $branch_net
      [reset_tree_output $inst] connect $branch_net
      set current [$inst findITerm A]
      assign_ndr -ndr reset_spacing -net $name
      lappend chain $inst
    }
    $current connect $net
    $load_inst setDoNotTouch $held
    $net setDoNotTouch $net_held
    foreach inst $chain {
      $inst setDoNotTouch 1
      [[reset_tree_output $inst] getNet] setDoNotTouch 1
    }
    lappend added {*}$chain
    utl::info FLW 937 [format "reset split: %s to %s routed %.1f um, %d repeaters" [$net getName] \
      [[$load getInst] getName] [expr {double($length) / $micron}] [expr {$steps - 1}]]
  }
  return $added
}

set ::reset_split_count 0
