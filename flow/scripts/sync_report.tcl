set revision $::env(SYNC_REVISION)
set report [open $::env(SYNC_OUT) w]

proc fail {message} {
  set line "FAIL sync $::revision: $message"
  puts $::report $line
  close $::report
  puts $line
  exit 1
}

# slow corner, layout
foreach name {SYNC_ODB SYNC_SDC SYNC_TECH_LEF SYNC_RCX_RULES} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}
define_corners slow
foreach library $::env(SYNC_LIBS) {
  read_liberty -corner slow $library
}
if {[catch {read_db $::env(SYNC_ODB)} error]} {
  fail "cannot read $::env(SYNC_ODB): $error"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synchronizer registers, by the instance that holds them
set pattern "^(?:$::env(SYNC_PATTERN))\$"
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set parts [split [$inst getName] .]
  for {set index 0} {$index < [llength $parts] - 1} {incr index} {
    if {[regexp $pattern [lindex $parts $index]]} {
      dict lappend groups [join [lrange $parts 0 $index] .] $inst
      break
    }
  }
}
if {[dict size $groups] == 0} {
  fail "no register under an instance matching '$::env(SYNC_PATTERN)'"
}

# The first stage is the register of the same instance whose output reaches
# the D of the second, through buffers and inverters at most.
proc driving_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set output [[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return [list $driver $output]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set pairs {}
dict for {owner registers} $groups {
  set traced {}
  foreach second $registers {
    if {[$second findITerm D] eq "NULL"} continue
    lassign [driving_register $second] first output
    if {$first ne "" && $first in $registers && $first ne $second} {
      lappend pairs [list $owner $first $output $second]
      lappend traced $first $second
    }
  }
  set untraced {}
  foreach inst $registers {
    if {$inst ni $traced} {
      lappend untraced [$inst getName]
    }
  }
  if {[llength $traced] == 0} {
    fail "$owner: no register drives another of its registers, so its stages cannot be traced"
  }
  if {[llength $untraced] > 0} {
    set listed [join [lrange $untraced 0 2] {, }]
    if {[llength $untraced] > 3} {
      append listed " and [expr {[llength $untraced] - 3}] more"
    }
    fail "$owner: no stage of a pair: $listed"
  }
}

# parasitics as the layout's ECO extracts them, slow with 12% more wire capacitance
set layer ""
set file [open $::env(SYNC_TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $file
set spef $::env(SYNC_SPEF)
define_process_corner -ext_model_index 0 X
if {[catch {
  extract_parasitics -ext_model_file $::env(SYNC_RCX_RULES)
  write_spef $spef.nominal
  set input [open $spef.nominal]
  set output [open $spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $output "*C_UNIT 1.12 PF"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file delete $spef.nominal
  read_spef -corner slow $spef
  file delete $spef
} error]} {
  fail "extraction: $error"
}

# constraints of mode func, read over the built tree as the sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SYNC_SDC)} error]} {
  fail "constraints: $error"
}
set_propagated_clock [all_clocks]

proc sta_pin {inst name} {
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  fail "[$inst getName] has no pin $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# one row per synchronizer
set format "%-12s %-34s %-34s %-34s %10s %8s %12s"
puts $report [format $format revision synchronizer "first stage" "second stage" "distance" "leaf" "setup slack"]
puts $report [format $format "" "" "" "" "(um)" "" "(ns, slow)"]
set worst_slack inf
set widest 0.0
foreach pair [lsort -index 0 $pairs] {
  lassign $pair owner first output second
  lassign [centre $first] first_x first_y
  lassign [centre $second] second_x second_y
  set distance [expr {hypot($second_x - $first_x, $second_y - $first_y) / $micron}]
  set first_leaf [[$first findITerm CLK] getNet]
  set leaf [expr {$first_leaf ne "NULL" && $first_leaf eq [[$second findITerm CLK] getNet] ? "shared" : "apart"}]
  set paths [find_timing_paths -from [sta_pin $first CLK] -through [sta_pin $first $output] -to [sta_pin $second D] \
    -path_delay max]
  if {[llength $paths] == 0} {
    fail "$owner: no timed path from [$first getName] to [$second getName]"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$owner: the path from [$first getName] to [$second getName] has no slack ($slack)"
  }
  set worst_slack [expr {min($worst_slack, $slack)}]
  set widest [expr {max($widest, $distance)}]
  set short_first [lindex [split [$first getName] .] end]
  set short_second [lindex [split [$second getName] .] end]
  puts $report [format $format $revision $owner $short_first $short_second [format %.1f $distance] $leaf \
    [format %.3f $slack]]
}
close $report
puts [format "PASS sync %s: %d synchronizers traced and timed, stages at most %.1f um apart, worst setup slack %.3f ns" \
  $revision [llength $pairs] $widest $worst_slack]
