# spare cells first, so that their flops become links of the chains
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# the port that clocks a pin, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the cell that drives a net through buffers, or the word port
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# A first synchronizer stage takes its data from another clock, or a
# constant behind a reset straight from a port (the reset synchronizers).
proc first_stage {flop domain} {
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source in {"" port}} {
    return 0
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return [expr {[source_of [[$flop findITerm RESET_B] getNet]] eq "port"}]
  }
  if {[string match sg13g2_sdf* $master]} {
    return [expr {[clock_source [[$source findITerm CLK] getNet]] ne $domain}]
  }
  return 0
}

# scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$domain', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# order by location, in bands that alternate direction, so that each chain
# covers one stretch of the die
set band [expr {40 * $micron}]
proc serpentine {flops band} {
  set ordered {}
  foreach flop [lsort -integer -index 2 $flops] {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$reverse} {
      set sorted [lreverse $sorted]
    }
    set reverse [expr {!$reverse}]
    foreach flop $sorted {
      lappend ordered [lindex $flop 0]
    }
  }
  return $ordered
}

# chains 0 to 6 share the clk flops, chain 7 takes the pclk flops
set chains {}
set clk_flops [serpentine [dict get $domains clk] $band]
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains [serpentine [dict get $domains pclk] $band]

proc free_output {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set domain [expr {$chain < 7 ? "clk" : "pclk"}]

  # A chain must not end on a first synchronizer stage, since scan_out
  # would then read a flop that can go metastable.
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [first_stage [lindex $flops $end] $domain]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 921 "chain $chain holds only synchronizer stages"
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [free_output $flop]
  }

  # the port leaves its constant driver for the end of the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $previous
  while {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set driver [[lindex [$constant getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![is_buffer $master] && ![string match sg13g2_tie* $master]} break
    set input [expr {[is_buffer $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $constant
    set constant $input
  }
  utl::info FLW 922 "scan chain $chain on $domain: [llength $flops] flops"
}
