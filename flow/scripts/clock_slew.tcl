# clock-path slew limits of each mode
# The limit lines are run alone in a scratch interpreter, so that a limit is
# read as the constraints give it without timing the design first.
set reader [interp create -safe]
$reader eval {
  set limits {}
  proc all_clocks {} {
    return *
  }
  proc get_clocks {args} {
    return [lindex $args end]
  }
  proc set_max_transition {args} {
    global limits
    set value ""
    set clocks {}
    set clock_path 0
    set edges {rise fall}
    foreach arg $args {
      switch -- $arg {
        -clock_path {set clock_path 1}
        -data_path {}
        -rise {set edges rise}
        -fall {set edges fall}
        default {
          if {$value eq "" && [string is double -strict $arg]} {
            set value $arg
          } else {
            lappend clocks {*}$arg
          }
        }
      }
    }
    if {$clock_path} {
      lappend limits [list $value $clocks $edges]
    }
  }
}

set modes $::env(SLEW_MODES)
set limited 0
foreach {mode sdc} $modes {
  set text [string map [list "\\\n" " "] [read [open $sdc]]]
  $reader eval {set limits {}}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {[catch {$reader eval $line} message]} {
        puts "FAIL clock slew $mode: cannot read '[string trim $line]' in $sdc ($message)"
        exit 1
      }
    }
  }
  dict set mode_limits $mode [$reader eval {set limits}]
  incr limited [llength [dict get $mode_limits $mode]]
}
if {$limited == 0} {
  puts "PASS clock slew: no set_max_transition -clock_path in [join [dict values $modes] {, }], so the clock tree slew check is not needed"
  exit 0
}

# libraries of each corner, layout and parasitics
set corners $::env(SLEW_CORNERS)
foreach corner $corners {
  foreach library $::env(SLEW_LIBS_[string toupper $corner]) {
    read_liberty $library
  }
}
read_db $::env(SLEW_ODB)
set spef $::env(SLEW_OUT)/nominal.spef
extract_parasitics -ext_model_file $::env(SLEW_RCX_RULES)
write_spef $spef
read_spef -name nominal $spef
puts "note: every corner is timed with the nominal extraction"

foreach {mode sdc} $modes {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(SLEW_LIBS_[string toupper $corner]) -spef nominal
  }
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [get_property $inst ref_name]]
}

# every pin of a clock's tree, from its source ports through buffers and gates
proc tree_pins {clock} {
  set pins {}
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pins $source
    lappend pending [get_nets -of_objects $source]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[is_tree_cell $inst]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          lappend pending [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $pins
}

# slew at every tree pin, in each scene
set report [open $::env(SLEW_OUT)/clock_slew.txt w]
puts $report "mode corner clock pin rise_ns fall_ns limit_rise_ns limit_fall_ns"
set failed 0
foreach {mode sdc} $modes {
  set_mode $mode
  set clock_limits [dict create]
  foreach limit [dict get $mode_limits $mode] {
    lassign $limit value patterns edges
    foreach clock [get_clocks -quiet $patterns] {
      foreach edge $edges {
        set key [get_name $clock],$edge
        if {![dict exists $clock_limits $key] || $value < [dict get $clock_limits $key]} {
          dict set clock_limits $key $value
        }
      }
    }
  }
  if {[dict size $clock_limits] == 0} {
    puts "PASS clock slew $mode: no clock-path limit in this mode"
    continue
  }

  set clocks {}
  foreach key [dict keys $clock_limits] {
    set clock [lindex [split $key ,] 0]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  foreach clock $clocks {
    set pins($clock) [tree_pins [get_clocks $clock]]
  }

  foreach corner $corners {
    set scene ${mode}_$corner
    set count 0
    set over {}
    set worst_share 0.0
    set worst ""
    foreach clock $clocks {
      set limit_rise [expr {[dict exists $clock_limits $clock,rise] ? [dict get $clock_limits $clock,rise] : "none"}]
      set limit_fall [expr {[dict exists $clock_limits $clock,fall] ? [dict get $clock_limits $clock,fall] : "none"}]
      foreach pin $pins($clock) {
        with_output_to_variable line {report_slews -scenes $scene -digits 4 $pin}
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
          puts "FAIL clock slew $scene: no slew at [get_full_name $pin]"
          exit 1
        }
        incr count
        set name [get_full_name $pin]
        puts $report "$mode $corner $clock $name $rise $fall $limit_rise $limit_fall"
        foreach slew [list $rise $fall] limit [list $limit_rise $limit_fall] {
          if {$limit eq "none"} {
            continue
          }
          if {$slew / $limit > $worst_share} {
            set worst_share [expr {$slew / $limit}]
            set worst "$name [format %.3f $slew] ns of [format %.3f $limit]"
          }
          if {$slew > $limit} {
            lappend over "$name [format %.3f $slew] ns"
            break
          }
        }
      }
    }
    if {[llength $over] > 0} {
      puts "FAIL clock slew $scene: [llength $over] of $count tree pins over the limit, such as [join [lrange $over 0 4] {; }]"
      incr failed
    } else {
      puts "PASS clock slew $scene: $count tree pins on [join $clocks {, }], worst $worst"
    }
  }
}
close $report

if {$failed > 0} {
  exit 1
}
