# Metal-only ECO on a routed database: the change takes spare cells alone,
# and no cell is added, removed, resized or moved. The changed nets are
# routed with every other net held as fixed wiring, and only their wiring is
# taken into the start's DEF afterwards (eco_splice.py), because the router
# otherwise moves neighbours and clock trunks to make way.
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
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SET_RC)
source [file join [file dirname [info script]] global_route_setup.tcl]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins of every signal net, to find the nets that the change touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend entries [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# A spare is free while every input is on a spare tie net or open (the
# diode) and no output is connected.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net ne "NULL" && ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_take {function near} {
  lassign $near x y
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_$function"} continue
    if {[dict exists $::spares_taken [$inst getName]] || ![spare_is_free $inst]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "no free spare sg13g2_$function left"
  }
  dict set ::spares_taken [$best getName] [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  $best setDoNotTouch 0
  return $best
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc spare_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "[plain_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 992 "[plain_name $net] has no driving cell"
}

proc require_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 993 "[plain_name $inst] is [[$inst getMaster] getName], the change expects $master"
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# start, then the change
set file [open $reports/start_wiring.txt w]
puts $file [check_wiring]
close $file
set start_places [cell_places]
set before [net_pins]
set ::spares_taken [dict create]
global_route -start_incremental
source $::env(ECO_CHANGE)

set changed {}
set after [net_pins]
dict for {name entries} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
    lappend changed $name
  }
}
dict for {name entries} $before {
  if {![dict exists $after $name]} {
    utl::error FLW 994 "the change removed the net $name"
  }
}
set listing [open $reports/eco_nets.txt w]
foreach name $changed {
  puts $listing $name
}
close $listing
set listing [open $reports/eco_spares.txt w]
dict for {name distance} $::spares_taken {
  puts "spare taken: $name [[[$block findInst $name] getMaster] getName], $distance um from its logic"
  puts $listing $name
}
close $listing
utl::info FLW 995 "change: [dict size $::spares_taken] spare cells taken, [llength $changed] nets changed"

# Every other net keeps its wiring as fixed, the changed ones are routed
# anew from their global routes.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getName] in $changed} {
    odb::dbWire_destroy [$net getWire]
  } else {
    $net setWireType FIXED
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 996 "routing: $held nets held as fixed wiring, [llength $changed] routed anew"
global_route -end_incremental
detailed_route -skip_antennas -output_drc $reports/eco_drc.rpt -verbose 1

# An antenna fault by OpenROAD's rules takes the nearest free spare diode
# onto its net, which is then routed again. No cell is added.
source [file join [file dirname [info script]] antenna_diodes.tcl]
set ::env(ANTENNA_LEFS) $::env(ECO_LEFS)
check_antennas -report_file $reports/eco_antennas.log
if {[antenna_mend $reports spare]} {
  set after [net_pins]
  dict for {name entries} $after {
    if {$name ni $changed && (![dict exists $before $name] || [dict get $before $name] ne $entries)} {
      lappend changed $name
    }
  }
  set listing [open $reports/eco_nets.txt w]
  foreach name $changed {
    puts $listing $name
  }
  close $listing
}

# no cell added, removed, resized or moved
set faults 0
set now [cell_places]
dict for {name entry} $start_places {
  if {![dict exists $now $name]} {
    puts "cell removed: $name"
    incr faults
  } elseif {[dict get $now $name] ne $entry} {
    puts "cell changed: $name $entry -> [dict get $now $name]"
    incr faults
  }
}
dict for {name entry} $now {
  if {![dict exists $start_places $name]} {
    puts "cell added: $name $entry"
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 989 "$faults cells added, removed or changed by the metal-only stage"
}

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/routed.def
