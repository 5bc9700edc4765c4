read_db $::env(LEAF_ODB)
set block [ord::get_db_block]

# leaves held for the ECO flops, by register name
set held_limit 5
set other_limit 8
set groups {
  saturation {u_fft_a.*sat* u_fft_b.*sat*}
  status {u_regs.u_sync_engine_on.q* u_regs.u_sync_clk_alive.q* u_regs.u_sync_synced.q*
          u_regs.tw_req* u_regs.u_sync_tw_ack.q*}
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^sg13g2_(s?df|dl[lh])} [$master getName]] || [$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network, from the clock ports through buffers and clock gates
set pending {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL leaf slots: no clock port $port"
    exit 1
  }
  lappend pending [$bterm getNet]
}
set leaves {}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  set sinks 0
  set registers {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } else {
      set leaf 1
      if {[is_register $inst]} {
        lappend registers [plain_name $inst]
      }
    }
  }
  if {$leaf} {
    lappend leaves [list [plain_name $net] $sinks $registers]
  }
}
if {[llength $leaves] == 0} {
  puts "FAIL leaf slots: no clock leaf found"
  exit 1
}
puts "clock network: [dict size $visited] nets, [llength $leaves] leaves"

# The base arbiter is combinational, so the ECO A flops join the leaves of
# the registers that feed it: its fan-in, up to three gates back.
set arbiter_registers {}
set frontier {}
foreach inst [$block getInsts] {
  if {[string match {u_capture.u_arbiter*} [plain_name $inst]]} {
    lappend frontier $inst
  }
}
set seen [dict create]
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next_frontier {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen [$source getId]]} {
          continue
        }
        dict set seen [$source getId] 1
        if {[is_register $source]} {
          lappend arbiter_registers [plain_name $source]
        } elseif {![is_tree_cell $source] || [regexp {^sg13g2_(buf|inv)} [[$source getMaster] getName]]} {
          lappend next_frontier $source
        }
      }
    }
  }
  set frontier $next_frontier
}
set groups [linsert $groups 0 arbiter $arbiter_registers]

# held leaves
set failed 0
set held [dict create]
foreach {group patterns} $groups {
  set found 0
  set largest 0
  set over {}
  set nets {}
  foreach leaf $leaves {
    lassign $leaf name sinks registers
    set matched {}
    foreach register $registers {
      foreach pattern $patterns {
        if {[string match $pattern $register]} {
          lappend matched $register
          break
        }
      }
    }
    if {[llength $matched] == 0} {
      continue
    }
    incr found [llength $matched]
    lappend nets $name
    dict set held $name 1
    set largest [expr {max($largest, $sinks)}]
    if {$sinks > $held_limit} {
      lappend over "$name $sinks sinks ([lindex $matched 0])"
    }
  }
  if {$found == 0} {
    puts "FAIL leaf slots $group: no register of the group found on a clock leaf"
    incr failed
  } elseif {[llength $over] > 0} {
    puts "FAIL leaf slots $group: [llength $over] of [llength $nets] leaves over $held_limit sinks: [join [lrange $over 0 9] {; }]"
    incr failed
  } else {
    puts "PASS leaf slots $group: $found registers on [llength $nets] leaves, at most $largest sinks of $held_limit"
  }
}

# every other leaf
set largest 0
set over {}
set count 0
foreach leaf $leaves {
  lassign $leaf name sinks
  if {[dict exists $held $name]} {
    continue
  }
  incr count
  set largest [expr {max($largest, $sinks)}]
  if {$sinks > $other_limit} {
    lappend over "$name $sinks sinks"
  }
}
if {[llength $over] > 0} {
  puts "FAIL leaf slots other: [llength $over] of $count leaves over $other_limit sinks: [join [lrange $over 0 9] {; }]"
  incr failed
} else {
  puts "PASS leaf slots other: $count leaves, at most $largest sinks of $other_limit"
}

if {$failed > 0} {
  exit 1
}
