# Leaves that the ECO flops will join are split to 5 sinks, so that each can
# take three more and stay within the fanout limit of 8. ECO B adds three
# flops beside an FFT path's saturation registers, which the tree can put on
# one leaf. The copies are driven from the same parent, so their sinks keep
# their level in the tree.
set block [ord::get_db_block]
set ::held_limit 5
set ::fanout_limit 8

# registers beside the ECO logic
set ::held_registers {
  {^u_fft_[ab]\..*sat}
  {^u_regs\.u_sync_(engine_on|clk_alive|synced|tw_ack)\.}
  {^u_regs\.tw_req}
  {^u_regs\.apb_prdata\[[0-5]\]}
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 931 "clock net [$net getName] has no driving cell"
}

proc by_x {loads} {
  set ordered {}
  foreach iterm $loads {
    lappend ordered [list $iterm {*}[centre $iterm]]
  }
  return [lsort -integer -index 1 $ordered]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

# The base arbiter is combinational, so the ECO A flops will join the leaves
# of the registers that feed it, found up to four gates back.
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_capture.u_arbiter/* [plain_name $inst]]} {
    lappend frontier $inst
  }
}
if {[llength $frontier] == 0} {
  utl::error FLW 930 "no cell of u_capture.u_arbiter found"
}
set ::arbiter_sources [dict create]
set visited [dict create]
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $visited [$source getId]]} continue
        dict set visited [$source getId] 1
        if {[[$source getMaster] isSequential]} {
          dict set ::arbiter_sources [plain_name $source] 1
        } else {
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}

proc is_held {iterm} {
  set name [plain_name [$iterm getInst]]
  if {[dict exists $::arbiter_sources $name]} {
    return 1
  }
  foreach pattern $::held_registers {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# clock nets from the ports through buffers and gates, and among them the
# leaves that clock a held register
set pending {}
foreach port {clk pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set visited [dict create]
set clock_nets {}
set leaves {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  lappend clock_nets $net
  set sinks [loads_of $net]
  set held 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } elseif {[is_held $iterm]} {
      set held 1
    }
  }
  if {$held && [llength $sinks] > $::held_limit} {
    lappend leaves [list $net $sinks]
  }
}


# A copy of a net's driver, on the same parent net, takes over the given
# loads. A parent that already drives 8 cells is split first, and so on up
# the tree, so that no level goes over the fanout limit.
set ::clock_copies 0

proc make_room {net} {
  set loads [loads_of $net]
  if {[llength $loads] < $::fanout_limit} return
  set ordered [by_x $loads]
  copy_driver $net [lrange $ordered [expr {[llength $ordered] / 2}] end]
}

proc copy_driver {net ordered} {
  set block [ord::get_db_block]
  set source [driver_of $net]
  if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
    utl::error FLW 932 "[$net getName] is driven by [$source getName], not a tree buffer"
  }
  make_room [[input_of $source] getNet]
  set parent [[input_of $source] getNet]

  set number [incr ::clock_copies]
  set copy [odb::dbInst_create $block [$source getMaster] "clkbuf_held_$number"]
  set output [odb::dbNet_create $block "clknet_held_$number"]
  $output setSigType CLOCK
  [input_of $copy] connect $parent
  [output_of $copy] connect $output
  set sum_x 0
  set sum_y 0
  foreach entry $ordered {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $output
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $ordered]}] [expr {$sum_y / [llength $ordered]}]
  $copy setPlacementStatus PLACED
}

# Spare flops leave the held leaves for a neighbouring leaf of the same
# parent with room and no held register, or else for a copy of the leaf's
# driver, so that they take none of the slots kept for the ECO flops. A
# neighbour whose driver lies farther from the flop than the held leaf's
# own driver is not taken, since several spare flops scattered over one
# weak leaf gave its clock pins a slew of 472 ps against 150.
proc is_spare {iterm} {
  return [string match spare_* [plain_name [$iterm getInst]]]
}

proc leaf_held {net} {
  foreach iterm [loads_of $net] {
    if {![is_tree_cell [$iterm getInst]] && [is_held $iterm]} {
      return 1
    }
  }
  return 0
}

proc is_leaf {net} {
  foreach iterm [loads_of $net] {
    if {[is_tree_cell [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

set moved_spares 0
foreach net $clock_nets {
  set spares {}
  foreach iterm [loads_of $net] {
    if {[is_spare $iterm]} {
      lappend spares $iterm
    }
  }
  if {[llength $spares] == 0 || ![leaf_held $net]} continue
  set parent [[input_of [driver_of $net]] getNet]
  lassign [centre [output_of [driver_of $net]]] held_x held_y
  foreach iterm $spares {
    lassign [centre $iterm] x y
    set reach [expr {abs($held_x - $x) + abs($held_y - $y)}]
    set best ""
    set best_distance -1
    foreach load [loads_of $parent] {
      set inst [$load getInst]
      if {![is_tree_cell $inst]} continue
      set sibling [[output_of $inst] getNet]
      if {$sibling eq "NULL" || $sibling eq $net || [leaf_held $sibling]} continue
      if {[llength [loads_of $sibling]] >= $::fanout_limit || ![is_leaf $sibling]} continue
      lassign [centre $load] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $sibling
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $reach} {
      $iterm disconnect
      $iterm connect $best
    } else {
      copy_driver $net [list [list $iterm $x $y]]
    }
    incr moved_spares
  }
}
utl::info FLW 934 "moved $moved_spares spare flops off held clock leaves"

# sinks in order along x, so that each share stays together
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set sinks [loads_of $net]
  if {[llength $sinks] <= $::held_limit} continue
  set ordered [by_x $sinks]
  set shares [expr {([llength $ordered] + $::held_limit - 1) / $::held_limit}]
  set size [expr {([llength $ordered] + $shares - 1) / $shares}]
  for {set share 1} {$share < $shares} {incr share} {
    copy_driver $net [lrange $ordered [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
  }
}
utl::info FLW 933 "split [llength $leaves] held clock leaves with $::clock_copies new buffers"
