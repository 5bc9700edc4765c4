# Capacity held back by layer, most on Metal2, which carries the pin access,
# since a crowded Metal2 slows detailed routing far more than a longer global
# route does. It is set here, not at the floorplan, so that the placer does
# not inflate cells by it.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

# margins of the stock repair on global routes
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)

# Reset release trees take twice the spacing of other signals on every
# routing layer, so that switching neighbours cannot glitch an asynchronous
# clear. The clock tree keeps the rule of the clock tree builder.
set ::reset_tree_trace_only 1
source [file join [file dirname [info script]] reset_tree.tcl]
if {[[ord::get_db_block] findNonDefaultRule reset_spacing] eq "NULL"} {
  create_ndr -name reset_spacing -spacing *2
}
set spaced 0
foreach sync {u_rst_clk u_rst_pclk} {
  set mux [reset_tree_mux $sync]
  set release [[$mux findITerm A0] getNet]
  foreach net [concat [list $release] [dict get [reset_tree_trace [[reset_tree_output $mux] getNet]] nets]] {
    assign_ndr -ndr reset_spacing -net [$net getName]
    incr spaced
  }
}
utl::info FLW 945 "reset release nets on the spacing rule: $spaced"
