# Reports run on one corner's libraries alone, as with both loaded a pin's
# delay can be read from the other corner.
set corner $::env(REPORT_CORNER)
set syncs [expr {[info exists ::env(REPORT_SYNCS)] ? $::env(REPORT_SYNCS) : {u_rst_clk u_rst_pclk}}]

proc fail {message} {
  puts "FAIL reset report: $message"
  exit 1
}

proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at [get_full_name $pin] ($value)"
  }
  return $value
}

set reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]

# libraries, layout, constraints
if {[catch {
  foreach library $::env(REPORT_LIBS) {
    read_liberty $library
  }
  read_db $::env(REPORT_ODB)

  # After the clock tree stage the constraints are read over the built tree.
  if {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)} {
    set ::clock_tree_built 1
    source $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
  } else {
    source $::env(REPORT_SDC)
  }
  source $::env(REPORT_SET_RC)
  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} message]} {
  fail "cannot read the design: $message"
}

puts "reset networks of $::env(REPORT_ODB) at the $corner corner, $parasitics"
puts [format "%-12s %6s %8s %6s %6s %9s %8s %9s %9s" network sinks buffers levels other \
  "arrival" spread recovery removal]
foreach sync $syncs {
  if {[catch {reset_tree_mux $sync} mux]} {
    fail "cannot trace $sync: $mux"
  }
  set network [reset_tree_trace [[reset_tree_output $mux] getNet]]

  set pins {}
  set other 0
  foreach sink [dict get $network sinks] {
    lassign $sink iterm inversions
    if {$inversions % 2} {
      fail "[[$iterm getInst] getName] sees the $sync reset inverted"
    }
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set name [[$iterm getInst] getName]
      set pin [get_pins -quiet -of_objects [get_cells -quiet [string map {[ \\[ ] \\]} $name]] \
        -filter "name == RESET_B"]
      if {[llength $pin] != 1} {
        fail "timing has no pin $name/RESET_B"
      }
      lappend pins $pin
    } else {
      incr other
    }
  }
  if {[llength $pins] == 0} {
    fail "no RESET_B pin below $sync"
  }

  set arrivals {}
  set recovery 1e30
  set removal 1e30
  foreach pin $pins {
    lappend arrivals [timing_value $pin arrival_max_rise]
    set recovery [expr {min($recovery, [timing_value $pin slack_max])}]
    set removal [expr {min($removal, [timing_value $pin slack_min])}]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "%-12s %6d %8d %6d %6d %9.3f %8.3f %9.3f %9.3f" $sync [llength $pins] \
    [llength [dict get $network repeaters]] [dict get $network levels] $other \
    $latest [expr {$latest - $earliest}] $recovery $removal]
}
puts "PASS reset report: [llength $syncs] networks traced and timed at the $corner corner"
