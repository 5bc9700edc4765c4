# each timing view read back, with its pins listed for the port check
set top $::env(CHECK_TOP)
foreach model $::env(CHECK_MODELS) {
  set before [get_libs -quiet *]
  read_liberty $model
  set library ""
  foreach candidate [get_libs *] {
    if {$candidate ni $before} {
      set library [get_name $candidate]
    }
  }
  if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
    puts "FAIL liberty [file tail $model]: no cell $top in library '$library'"
    exit 1
  }

  set listing [open $::env(CHECK_OUT)/[file tail [file rootname $model]].pins w]
  set count 0
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus]} {
      continue
    }
    puts $listing "[get_name $pin] [get_property $pin direction]"
    incr count
  }
  close $listing
  puts "PASS liberty [file tail $model]: library $library, cell $top, $count pins"
}
