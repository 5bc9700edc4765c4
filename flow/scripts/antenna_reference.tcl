# Antenna check of a routed DEF with OpenROAD's own rules, which judge the
# cumulative area on a macro's input pin where the router does not.
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
