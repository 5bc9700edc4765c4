# Edits that a patch file calls: the old logic goes, and new cells and nets
# come in unplaced.
set ::new_cells {}
set ::new_registers {}
set ::clock_requests {}
set ::touched_nets {}
if {![info exists ::scan_master]} {
  set ::scan_master ""
}
if {![info exists ::clock_leaves]} {
  set ::clock_leaves 0
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "net $name not found"
  }
  return $net
}

proc eco_disconnect {name pin} {
  if {$name eq "port"} {
    set bterm [[ord::get_db_block] findBTerm $pin]
    lappend ::touched_nets [[$bterm getNet] getName]
    $bterm disconnect
    return
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend ::touched_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_cell {name master kind} {
  set db_master [[ord::get_db] findMaster $master]
  if {$kind eq "register" && $::scan_master ne "" && [$db_master findMTerm SCD] eq "NULL"} {
    set db_master [[ord::get_db] findMaster $::scan_master]
    lappend ::new_registers $name
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "cannot create $name"
  }
  lappend ::new_cells $name
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    utl::error FLW 954 "cannot create net $name"
  }
}

proc eco_connect {name pin net_name} {
  set net [find_net $net_name]
  lappend ::touched_nets $net_name
  if {$name eq "port"} {
    [[ord::get_db_block] findBTerm $pin] connect $net
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 955 "$name has no pin $pin"
    }
    $iterm connect $net
  }
}

# On a layout the clock leaf is chosen once the register is placed; in a
# netlist the register takes its clock at once.
proc eco_clock {name pin root} {
  if {$::clock_leaves} {
    lappend ::clock_requests [list $name $pin $root]
    return
  }
  set block [ord::get_db_block]
  lassign $root kind source
  if {$kind eq "port"} {
    set net [[$block findBTerm $source] getNet]
  } else {
    foreach iterm [[find_inst $source] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  [[find_inst $name] findITerm $pin] connect $net
}

# A removed register leaves its scan chain: what followed it takes its
# scan input.
proc eco_bridge_chain {name} {
  set inst [find_inst $name]
  set previous [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || $previous eq "NULL"} return
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
}

