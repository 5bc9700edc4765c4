# Spare cells for metal-only changes, placed after the first global
# placement so that clusters can follow the units where changes land. Their
# flops then join the scan chains and the reset trees, and the clock tree
# puts them on ungated leaves of their domain.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells of one cluster, two rows high
set spare_mix {
  sdfrbpq_1 flop
  antennanp diode
  inv_1 inv_0 inv_1 inv_1
  nand2_1 nand2_0 nand2_1 nand2_1
  nor2_1 nor2_0 nor2_1 nor2_1
  a21oi_1 a21oi_0 o21ai_1 o21ai_0 a22oi_1 a22oi_0 xnor2_1 xnor2_0
}
set ::spare_tie_fanout 8

# clusters by region: units where changes land, with the flops' domains in
# turn, and the farthest that a cell of the region may lie from a cluster (um)
set spare_regions {
  arbiter {u_capture.u_arbiter/*} 2 clk 100
  capture {u_capture.*} 4 clk 450
  apb {u_regs.*} 6 {pclk clk} 250
  fft_a {u_fft_a.u_control.*} 3 clk 300
  fft_b {u_fft_b.u_control.*} 3 clk 300
}
set spare_reach_margin 60.0
set spare_extra_clusters 3
set spare_grid_pitch 440.0
set spare_grid_clearance 150.0

proc spare_plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# points in a unit, and k centres from them, seeded in order along x
proc spare_points {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [spare_plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
        break
      }
    }
  }
  return $points
}

# A repair buffer on a net that a cell of a kept module drives is put into
# that module and takes its name, so it counts as a cell of the region
# wherever it stands among the net's loads. Those loads are therefore
# reached like the region's own cells.
proc spare_module_loads {patterns} {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set points {}
  foreach inst [$block getInsts] {
    set module [$inst getModule]
    if {$module eq "NULL" || $module eq $top || [[$inst getMaster] isBlock]} continue
    set name [spare_plain_name $inst]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
        break
      }
    }
    if {!$member} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $inst || [[$load getInst] getModule] eq $module} continue
        set box [$load getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

proc spare_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n > 0} {
        lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

# A cluster takes two abutting rows. The spot must lie inside both rows and
# clear of placement blockages (macro halos, the keep-out) and of fixed
# cells, which include the clusters placed before.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSite]]
  }
  return $rows
}

proc spare_row_at {rows x0 x1 y} {
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    if {$ry0 == $y && $rx0 <= $x0 && $rx1 >= $x1} {
      return $row
    }
  }
  return ""
}

proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_spot_clear {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

proc spare_find_spot {rows x y width reach} {
  set row [lindex $rows 0]
  set site [lindex $row 5]
  set step [$site getWidth]
  set height [$site getHeight]
  set origin_x [lindex $row 0]
  set origin_y [lindex $row 1]
  set best ""
  set best_distance -1
  set row_reach [expr {int($reach / $height)}]
  set site_reach [expr {int($reach / $step)}]
  set base_row [expr {int(round(double($y - $origin_y) / $height))}]
  set base_site [expr {int(round(double($x - $origin_x - $width / 2) / $step))}]
  for {set ring 0} {$ring <= $row_reach} {incr ring} {
    if {$best_distance >= 0 && ($ring - 1) * $height > $best_distance} break
    foreach row_index [lsort -unique [list [expr {$base_row - $ring}] [expr {$base_row + $ring}]]] {
      set y0 [expr {$origin_y + $row_index * $height}]
      set y1 [expr {$y0 + 2 * $height}]
      for {set offset 0} {$offset <= $site_reach} {incr offset 8} {
        foreach site_index [lsort -unique [list [expr {$base_site - $offset}] [expr {$base_site + $offset}]]] {
          set x0 [expr {$origin_x + $site_index * $step}]
          set x1 [expr {$x0 + $width}]
          set distance [expr {abs($x0 + $width / 2 - $x) + abs($y0 + $height - $y)}]
          if {$best_distance >= 0 && $distance >= $best_distance} continue
          set lower [spare_row_at $rows $x0 $x1 $y0]
          set upper [spare_row_at $rows $x0 $x1 [expr {$y0 + $height}]]
          if {$lower eq "" || $upper eq ""} continue
          if {![spare_spot_clear $x0 $y0 $x1 $y1]} continue
          set best [list $x0 $y0 [lindex $lower 4] [lindex $upper 4]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# the net that releases a domain's resets, at the test-mode mux
set ::reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]
set ::spare_domains [dict create]
foreach {domain sync} {clk u_rst_clk pclk u_rst_pclk} {
  set mux [reset_tree_mux $sync]
  dict set ::spare_domains $domain [list [[$block findBTerm $domain] getNet] [[reset_tree_output $mux] getNet]]
}
set ::spare_scan_enable [[$block findBTerm scan_en] getNet]

# cluster width from the mix, split over two rows
set ::spare_masters {}
set half_width 0
set total_width 0
foreach {cell role} $spare_mix {
  set master [[ord::get_db] findMaster sg13g2_$cell]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no master sg13g2_$cell for the spare cells"
  }
  lappend ::spare_masters $master $role
  incr total_width [$master getWidth]
}
set ::spare_tie_master [[ord::get_db] findMaster sg13g2_tielo]

proc spare_build {name x0 y0 lower_orient upper_orient domain} {
  set block [ord::get_db_block]
  lassign [dict get $::spare_domains $domain] clock_net reset_net
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]

  # inputs to tie, and the cells in order along the two rows
  set cells {}
  set inputs {}
  foreach {master role} $::spare_masters {
    set inst [odb::dbInst_create $block $master ${name}_$role]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $reset_net }
          SCE { $iterm connect $::spare_scan_enable }
          D { lappend inputs $iterm }
        }
      } elseif {$role ne "diode"} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block $::spare_tie_master ${name}_tie_$tie]
    set net [odb::dbNet_create $block ${name}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
  }

  # the flop and the diode start the lower row, the gates and ties fill both
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x $x0
  set y $y0
  set orient $lower_orient
  set filled 0
  foreach inst $cells {
    if {$y == $y0 && $filled + [[$inst getMaster] getWidth] > ($width + 1) / 2 && $filled > 0} {
      set x $x0
      set y [expr {$y0 + $height}]
      set orient $upper_orient
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
    if {$y == $y0} {
      incr filled [[$inst getMaster] getWidth]
    }
  }
  return [expr {[llength $cells]}]
}

# region centres, then a coarse grid over the rest of the core
set targets {}
set region_points [dict create]
foreach {region patterns count domains reach} $spare_regions {
  set points [spare_points $patterns]
  dict set region_points $region $points
  if {[llength $points] < $count} {
    utl::error FLW 942 "spare region $region: [llength $points] cells for $count clusters"
  }
  set index 0
  foreach centre [spare_centres $points $count] {
    set domain [lindex $domains [expr {$index % [llength $domains]}]]
    lappend targets [list ${region}_$index {*}$centre $domain]
    incr index
  }
}
# The grid points are spread evenly over the core at the pitch or less, so
# that no band along an edge, where the port buffers stand, is left a whole
# pitch from the nearest row of clusters.
set core [$block getCoreArea]
set pitch [expr {$spare_grid_pitch * $micron}]
set clearance [expr {$spare_grid_clearance * $micron}]
set grid_columns [expr {int(ceil([$core dx] / $pitch))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch))}]
set index 0
for {set row 0} {$row < $grid_rows} {incr row} {
  set y [expr {[$core yMin] + round([$core dy] * ($row + 0.5) / $grid_rows)}]
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + round([$core dx] * ($column + 0.5) / $grid_columns)}]
    set near 0
    foreach target $targets {
      lassign $target name tx ty
      if {abs($tx - $x) + abs($ty - $y) < $clearance} {
        set near 1
      }
    }
    if {!$near} {
      lappend targets [list grid_$index $x $y clk]
      incr index
    }
  }
}

# A region cell or module load that is left farther than its reach, less a
# margin for the placement still to come, from every target gets a cluster
# of its region on the farthest such point, a few at most.
foreach {region patterns count domains reach} $spare_regions {
  set limit [expr {($reach - $spare_reach_margin) * $micron}]
  set index $count
  set reached [concat [dict get $region_points $region] [spare_module_loads $patterns]]
  for {set extra 0} {$extra < $spare_extra_clusters} {incr extra} {
    set farthest ""
    set farthest_distance $limit
    foreach point $reached {
      lassign $point x y
      set nearest -1
      foreach target $targets {
        lassign $target name tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest_distance} {
        set farthest $point
        set farthest_distance $nearest
      }
    }
    if {$farthest eq ""} break
    set domain [lindex $domains [expr {$index % [llength $domains]}]]
    lappend targets [list ${region}_$index {*}$farthest $domain]
    incr index
  }
}

set rows [spare_rows]
set ::spare_obstacles [spare_obstacles]
set flop_width [[lindex $::spare_masters 0] getWidth]
set width [expr {($total_width + 3 * [$::spare_tie_master getWidth]) / 2 + $flop_width}]
set placed 0
set cell_count 0
set skipped {}
foreach target $targets {
  lassign $target name x y domain
  set spot [spare_find_spot $rows $x $y $width [expr {150 * $micron}]]
  if {$spot eq ""} {
    lappend skipped $name
    continue
  }
  lassign $spot x0 y0 lower upper
  incr cell_count [spare_build spare_$name $x0 $y0 $lower $upper $domain]
  lappend ::spare_obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]]
  incr placed
}
utl::info FLW 943 "spare cells: $placed clusters of $cell_count cells, [llength $skipped] grid points without room ([join $skipped {, }])"
