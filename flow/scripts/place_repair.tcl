# Setup repair runs on the legal placement, where the cells that it adds are
# legalized in place. Ahead of legalization they were moved far enough to
# lose a nanosecond again. It rebuilds no logic, which keeps the equivalence
# proof of the placed netlist short.
estimate_parasitics -placement
repair_timing -setup -skip_remap
detailed_placement
check_placement

# placed timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
puts "placed setup slow: worst [format %.3f [worst_slack -max -corner slow]] total [format %.3f [total_negative_slack -max -corner slow]]"
puts "placed hold fast: worst [format %.3f [worst_slack -min -corner fast]] total [format %.3f [total_negative_slack -min -corner fast]]"
