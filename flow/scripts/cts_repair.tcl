# leaves held for the ECO flops
source [file join [file dirname [info script]] clock_leaves.tcl]

# synchronizer stages on one leaf
source [file join [file dirname [info script]] sync_pairs.tcl]
sync_share_leaves

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# setup and hold at both corners, without rebuilding logic, which keeps the
# equivalence proof of the routed netlist short
estimate_parasitics -placement
repair_timing -setup_margin $::env(LAYOUT_SETUP_MARGIN) -hold_margin $::env(LAYOUT_HOLD_MARGIN) -skip_remap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "tree setup slow: worst [format %.3f [worst_slack -max -corner slow]] total [format %.3f [total_negative_slack -max -corner slow]]"
puts "tree hold fast: worst [format %.3f [worst_slack -min -corner fast]] total [format %.3f [total_negative_slack -min -corner fast]]"
puts "tree hold slow: worst [format %.3f [worst_slack -min -corner slow]] total [format %.3f [total_negative_slack -min -corner slow]]"
