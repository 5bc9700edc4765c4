# Nets that break an antenna rule by OpenROAD's check get a diode beside the
# pin that fails, and are routed again. The router's own check passes
# address pins of the SRAMs whose wire OpenROAD's check, and the sign-off,
# fail, so the check is made by OpenROAD on a DEF written from the database.
# A metal-only change takes spare diodes in place of new ones.
set ::antenna_scripts [file dirname [file normalize [info script]]]

proc antenna_reference_faults {folder} {
  set def [file join $folder antenna_check.def]
  set report [file join $folder antenna_check.rpt]
  set log [file join $folder antenna_check.log]
  file delete $report
  write_def $def
  set status [catch {exec env ANTENNA_LEFS=$::env(ANTENNA_LEFS) ANTENNA_DEF=$def ANTENNA_REPORT=$report \
    openroad -no_init -no_splash -exit [file join $::antenna_scripts antenna_reference.tcl] >& $log}]
  file delete $def
  if {$status || ![file exists $report]} {
    utl::error FLW 946 "the antenna check by OpenROAD stopped, see $log"
  }
  set faults {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [string map {\\ ""} $name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[string match {*(VIOLATED)*} $line] && $net ne "" && $pin ne ""} {
      lappend faults [list $net $pin]
    }
  }
  close $file
  return [lsort -unique $faults]
}

# mode new adds sg13g2_antennanp cells, mode spare connects free spare
# diodes (spare_take of the metal-only stage)
proc antenna_mend {folder mode} {
  set block [ord::get_db_block]
  set faults [antenna_reference_faults $folder]
  puts "antenna check by OpenROAD: [llength $faults] pins on nets that break a rule"
  if {[llength $faults] == 0} {
    return 0
  }

  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  if {$mode eq "new" && [llength $fillers]} {
    remove_fillers
  }

  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set number 0
  foreach fault $faults {
    lassign $fault name pin
    set net [$block findNet $name]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 947 "antenna fault on $name at $pin, which the database does not hold"
    }
    set box [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$mode eq "new"} {
      while {[$block findInst antenna_diode_[incr number]] ne "NULL"} {}
      set diode [odb::dbInst_create $block $diode_master antenna_diode_$number]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    } else {
      set diode [spare_take antennanp [list $x $y]]
      set listing [open [file join $folder eco_spares.txt] a]
      puts $listing [$diode getName]
      close $listing
    }
    $net setDoNotTouch 0
    $net setWireType ROUTED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: [$diode getName] onto [$net getName] for $pin"
  }
  if {$mode eq "new"} {
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  detailed_route -skip_antennas -verbose 1
  if {$mode eq "new" && [llength $fillers]} {
    filler_placement $fillers
  }
  global_connect

  set left [antenna_reference_faults $folder]
  if {[llength $left]} {
    utl::error FLW 948 "[llength $left] antenna faults left after the diodes, such as [lindex $left 0]"
  }
  return [llength $faults]
}
