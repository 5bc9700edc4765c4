read_db $::env(CHECK_ODB)

# legal placement and a supply connection for every cell and macro
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
