set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes a scan flop of the same name, with its scan data left
# open for the stitch after global placement
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
utl::info FLW 910 "swapped [llength $flops] flops to [$scan_master getName]"

# Synthesis ties the test enable of the clock gates that it infers low.
# Move them to scan_en, so that shift clocks every flop.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set moved 0
set ties {}
foreach inst $gates {
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr moved
  if {$net ne "NULL"} {
    lappend ties $net
  }
}
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 911 "moved the test enable of $moved clock gates to scan_en"
