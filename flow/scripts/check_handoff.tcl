# the delivered netlist, parasitics and constraints in a fresh session
foreach library $::env(HANDOFF_LIBS_[string toupper $::env(CHECK_CORNER)]) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# parasitics
# Unused flop and SRAM outputs, with no net or a net of one pin, have no
# wire and so no parasitics. Any other driver without them fails.
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set sections 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    incr sections
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || $section ne "unannotated"} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    incr unloaded
  } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
set spef [file tail $::env(CHECK_SPEF)]
if {$sections != 2} {
  puts "FAIL parasitics $spef: the annotation report lacks its two counts"
  exit 1
}
if {[llength $missing] > 0} {
  puts "FAIL parasitics $spef: [llength $missing] loaded nets without parasitics, such as [join [lrange $missing 0 4] {, }]"
  exit 1
}
puts "PASS parasitics $spef: every loaded net annotated ($unloaded drivers without a load have none)"

# constraints
# The project's own file is read as the sign-off reads it, for comparison.
if {[info exists ::env(CHECK_SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_SIGNOFF_MODE)
  set ::clock_tree_built 1
}
set sdc [file tail $::env(CHECK_SDC)]
if {[catch {with_output_to_variable messages {read_sdc $::env(CHECK_SDC)}} error]} {
  puts "FAIL constraints $sdc: $error"
  exit 1
}
if {[regexp -line {^(Warning|Error).*$} $messages first]} {
  puts "FAIL constraints $sdc: $first"
  exit 1
}
with_output_to_variable setup {check_setup -verbose}
set channel [open $::env(CHECK_OUT).setup w]
puts -nonewline $channel $setup
close $channel
write_sdc -no_timestamp $::env(CHECK_OUT).sdc
set reading [expr {[info exists ::env(CHECK_SIGNOFF_MODE)] ? "as the sign-off reads it" : "alone"}]
puts "PASS constraints $sdc ($::env(CHECK_CORNER), $reading): read without a message, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
