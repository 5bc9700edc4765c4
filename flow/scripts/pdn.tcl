# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 straps across the channels, and the TopMetal1
# straps that carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The Metal5 straps are centred between two rails, every 7 rows, because a
# strap over a rail of the other net would block that rail's vias up to
# TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 52.92 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The macro's supply pins run upright on Metal4: VDD! beside the pin edge
# (the first 38.8 um, 47.0 um on the two-port macro), VDDARRAY! beyond it, and
# VSS! over the whole height. Metal5 straps of 1.6 um at a 20 um step from
# 18 um off the pin edge, VDD first, reach all three. Each strap blocks about
# 4.6 of the 0.48 um Metal5 tracks, so the straps take 9 to 12% of the tracks
# over each macro, under the 15% that the signals crossing the macro field
# can spare. The core's own Metal5 straps stop at the macro grids.
set strap_step 20.0
set strap_start 18.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($micron)}]

  # pins down: VDD nearest the bottom edge
  define_pdn_grid -macro -name ${master}_R0 -cells $master -orient R0 -halo 5.0 -grid_over_boundary
  add_pdn_stripe -grid ${master}_R0 -layer Metal5 -width 1.6 -pitch [expr {2 * $strap_step}] -offset $strap_start -starts_with POWER
  add_pdn_connect -grid ${master}_R0 -layers {Metal4 Metal5}
  add_pdn_connect -grid ${master}_R0 -layers {Metal5 TopMetal1}

  # pins up: the same straps counted down from the top edge
  set count [expr {int(($height - $strap_start - 1.0) / $strap_step)}]
  set lowest [expr {$height - $strap_start - $count * $strap_step}]
  set first [expr {$count % 2 ? "GROUND" : "POWER"}]
  define_pdn_grid -macro -name ${master}_MX -cells $master -orient MX -halo 5.0 -grid_over_boundary
  add_pdn_stripe -grid ${master}_MX -layer Metal5 -width 1.6 -pitch [expr {2 * $strap_step}] -offset $lowest -starts_with $first
  add_pdn_connect -grid ${master}_MX -layers {Metal4 Metal5}
  add_pdn_connect -grid ${master}_MX -layers {Metal5 TopMetal1}
}
