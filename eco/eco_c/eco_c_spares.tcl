# ECO C on spare cells: the writer goes first below 24 free samples, where
# ECO A's compare gives 16. The compare keeps its upper bits (space[10:5] at
# 0) and takes a new term for 24 to 31, space[4:3] at 3 with space[2:0] not
# below the slice occupancy, in place of its term for 16 to 31.
set block [ord::get_db_block]

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1001 "expected one register like $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1002 "no net $name"
  }
  return $net
}

# the compare and its term for 16 to 31
set flop [find_register {u_capture.u_arbiter/writer_first*}]
set compare [driver_of [pin_net $flop D]]
require_master $compare sg13g2_nor4_1
set space_2 [net_named {u_capture.space[2]}]
set space_3 [net_named {u_capture.space[3]}]
set space_4 [net_named {u_capture.space[4]}]
set term_pin ""
foreach pin {A B C D} {
  set net [pin_net $compare $pin]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2b_1" && [pin_net $inst B_N] eq $space_4} {
      set term_pin $pin
      set old_term $inst
    }
  }
}
if {$term_pin eq ""} {
  utl::error FLW 1003 "no term space\[4\] and not the low compare on [plain_name $compare]"
}

# the low compare: space[1:0] not below the slice occupancy
set low_compare [driver_of [pin_net $old_term A]]
require_master $low_compare sg13g2_nor3_1
set not_below ""
foreach pin {A B C} {
  set net [pin_net $low_compare $pin]
  if {$net ne $space_2 && $net ne $space_3} {
    set not_below $net
  }
}
if {$not_below eq "" || [pin_net $low_compare A] ni [list $space_2 $space_3 $not_below]} {
  utl::error FLW 1004 "[plain_name $low_compare] does not take space\[2\], space\[3\] and one compare"
}

# new term: nor(nand(space[4], space[3]), nor(space[2], not_below))
set near [centre $compare]
set high [spare_take nand2_1 $near]
set low [spare_take nor2_1 $near]
set term [spare_take nor2_1 $near]
spare_connect $high A $space_4
spare_connect $high B $space_3
spare_connect $low A $space_2
spare_connect $low B $not_below
set high_net [spare_output $high Y eco_c_high]
set low_net [spare_output $low Y eco_c_low]
spare_connect $term A $high_net
spare_connect $term B $low_net
set term_net [spare_output $term Y eco_c_term]
reconnect $compare $term_pin $term_net
puts "change: [plain_name $compare]/$term_pin from [plain_name $old_term] to [$term getName]"
