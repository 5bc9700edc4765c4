# Connectivity of the current block for the patch finder: a line for each
# instance with its master and centre, then one for each connected pin, then
# the ports. Supply pins and cells without signal pins are left out.
proc write_connectivity {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set directions {INPUT in OUTPUT out INOUT inout}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set mterm [$iterm getMTerm]
      lappend pins "P\t[$mterm getName]\t[dict get $directions [$mterm getIoType]]\t[$net getName]"
    }
    if {[llength $pins] == 0} continue
    set box [$inst getBBox]
    puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
    puts $out [join $pins \n]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    puts $out "B\t[$bterm getName]\t[dict get $directions [$bterm getIoType]]\t[$net getName]"
  }
  close $out
}
