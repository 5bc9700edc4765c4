set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]

proc macros_of {master hierarchy count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match "${hierarchy}.*" [$inst getName]] && ![string match "${hierarchy}/*" [$inst getName]]} continue
    lappend found [$inst getName]
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count $master under $hierarchy, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Every signal pin is on the bottom edge, so R0 faces down and MX faces up.
# Rotations are never used, to keep the Metal4 supply pins upright.
proc put_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# macros by unit
set capture_banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist u_capture 4]
set fft_a_banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist u_fft_a 2]
set fft_b_banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist u_fft_b 2]
set twiddle_a [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist u_fft_a 1]
set twiddle_b [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist u_fft_b 1]
set sums_a [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist u_backend_a 2]
set sums_b [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist u_backend_b 2]

set capture_height [lindex [macro_size [lindex $capture_banks 0]] 1]
set fft_height [lindex [macro_size [lindex $fft_a_banks 0]] 1]
set sums_height [lindex [macro_size [lindex $sums_a 0]] 1]
lassign [macro_size $twiddle_a] twiddle_width twiddle_height

# columns: capture banks at the west core edge, then a north-south channel
# for the bank controls and read data, the FFT column, the central gap for
# the clock trunk and the keep-out, and the sums column
set capture_x $core_left
set fft_x 560.0
set sums_width [lindex [macro_size [lindex $sums_a 0]] 0]
set sums_x [expr {floor(($core_right - $sums_width - 10.0) / 0.48) * 0.48}]

# rows, mirrored about the middle channel: each lane channel is faced by both
# FFT banks and both sums macros of its window, and each twiddle macro faces
# the back of its path's outer bank across a channel of its own
set lane_height 380.0
set twiddle_channel 50.0
set lane_b_bottom [expr {$core_bottom + $twiddle_height + $twiddle_channel + $fft_height}]
set lane_b_top [expr {$lane_b_bottom + $lane_height}]
set lane_a_top [expr {$core_top - $twiddle_height - $twiddle_channel - $fft_height}]
set lane_a_bottom [expr {$lane_a_top - $lane_height}]

# lane A
put_macro $twiddle_a $fft_x [expr {$core_top - $twiddle_height}] R0
put_macro [lindex $fft_a_banks 0] $fft_x $lane_a_top R0
put_macro [lindex $fft_a_banks 1] $fft_x [expr {$lane_a_bottom - $fft_height}] MX
put_macro [lindex $sums_a 0] $sums_x $lane_a_top R0
put_macro [lindex $sums_a 1] $sums_x [expr {$lane_a_bottom - $sums_height}] MX
put_macro [lindex $capture_banks 0] $capture_x $lane_a_top R0
put_macro [lindex $capture_banks 1] $capture_x [expr {$lane_a_bottom - $capture_height}] MX

# lane B
put_macro [lindex $capture_banks 2] $capture_x $lane_b_top R0
put_macro [lindex $capture_banks 3] $capture_x [expr {$lane_b_bottom - $capture_height}] MX
put_macro [lindex $fft_b_banks 1] $fft_x $lane_b_top R0
put_macro [lindex $fft_b_banks 0] $fft_x [expr {$lane_b_bottom - $fft_height}] MX
put_macro $twiddle_b $fft_x $core_bottom MX
put_macro [lindex $sums_b 1] $sums_x $lane_b_top R0
put_macro [lindex $sums_b 0] $sums_x [expr {$lane_b_bottom - $sums_height}] MX

# halos, wider on the pin edge to leave room for the output flops
set halo 5.0
set pin_halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach name [concat $capture_banks $fft_a_banks $fft_b_banks $twiddle_a $twiddle_b $sums_a $sums_b] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set bottom $halo
  set top $halo
  if {[$inst getOrient] eq "R0"} {
    set bottom $pin_halo
  } else {
    set top $pin_halo
  }
  create_blockage -inst $name -region [list \
    [expr {max($core_left, [$box xMin] / double($micron) - $halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($micron) - $bottom)}] \
    [expr {[$box xMax] / double($micron) + $halo}] \
    [expr {min($core_top, [$box yMax] / double($micron) + $top)}]]
}

# process monitor keep-out, 160 um square, with a 10 um halo
set keepout_x [expr {0.57 * $die_width}]
set keepout_y [expr {0.20 * $die_height}]
set keepout_size 160.0
set keepout_halo 10.0
set keepout [list \
  [expr {$keepout_x - $keepout_halo}] \
  [expr {$keepout_y - $keepout_halo}] \
  [expr {$keepout_x + $keepout_size + $keepout_halo}] \
  [expr {$keepout_y + $keepout_size + $keepout_halo}]]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -region $keepout -layer $layer
}

# The grid drops the rails that come near the obstruction, so the rows just
# above and below it keep no cells either.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
create_blockage -region [list \
  [lindex $keepout 0] \
  [expr {[lindex $keepout 1] - $row_height}] \
  [lindex $keepout 2] \
  [expr {[lindex $keepout 3] + $row_height}]]

# pins
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# samples and descriptors enter on the west edge beside the middle channel
set middle_bottom [expr {$lane_b_top + $capture_height + $pin_halo}]
set middle_top [expr {$lane_a_bottom - $capture_height - $pin_halo}]
set_io_pin_constraint -pin_names [ports_like {smp_* dsc_*}] -region left:$middle_bottom-$middle_top

# results leave on the east edge beside the reduction
set middle_bottom [expr {$lane_b_top + $sums_height + $pin_halo}]
set middle_top [expr {$lane_a_bottom - $sums_height - $pin_halo}]
set_io_pin_constraint -pin_names [ports_like {res_*}] -region right:$middle_bottom-$middle_top

# clocks over the central gap, the rest of the north edge beside them
set gap_left [expr {$fft_x + $twiddle_width + $halo}]
set gap_right [expr {$sums_x - $halo}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
set_io_pin_constraint -pin_names [ports_like {clk pclk}] -region top:[expr {$gap_middle - 10}]-[expr {$gap_middle + 10}]
set_io_pin_constraint -pin_names [ports_like {apb_* rst_n presetn scan_* test_mode}] -region top:$gap_left-$gap_right
