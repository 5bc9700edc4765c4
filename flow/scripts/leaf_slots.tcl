read_db $::env(LEAF_ODB)
set block [ord::get_db_block]

# leaves held for the ECO flops, by register name, each with three free
# slots under the fanout limit
set other_limit 8
set free_slots 3
set held_limit [expr {$other_limit - $free_slots}]
set groups {
  saturation {u_fft_a.*sat* u_fft_b.*sat*}
  status {u_regs.u_sync_engine_on.q* u_regs.u_sync_clk_alive.q* u_regs.u_sync_synced.q*
          u_regs.tw_req* u_regs.u_sync_tw_ack.q*}
  readback {{u_regs.apb_prdata\[[0-5]\]*}}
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
set held_sinks [dict create]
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
    dict lappend held $name $group
    dict set held_sinks $name $sinks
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

# every held leaf with its free slots
set fewest $other_limit
foreach name [lsort -dictionary [dict keys $held]] {
  set sinks [dict get $held_sinks $name]
  set free [expr {$other_limit - $sinks}]
  set fewest [expr {min($fewest, $free)}]
  puts "held leaf $name: $sinks sinks, $free free slots ([join [lsort -unique [dict get $held $name]] {, }])"
}
if {[dict size $held] == 0} {
  puts "FAIL leaf slots held: no held leaf found"
  incr failed
} elseif {$fewest < $free_slots} {
  puts "FAIL leaf slots held: [dict size $held] leaves, the fullest with $fewest free slots where $free_slots are kept"
  incr failed
} else {
  puts "PASS leaf slots held: [dict size $held] leaves, at least $fewest free slots on each"
}

# Spare flops must sit on ungated leaves of the clock they were built on,
# and never on a held leaf. The apb clusters take pclk and clk in turn,
# starting with pclk, and every other cluster takes clk.
proc clock_gate_cell {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  set gates {}
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk pclk}} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
      break
    }
    if {[clock_gate_cell $driver]} {
      lappend gates [plain_name $driver]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list none $gates]
}

set leaf_sinks [dict create]
foreach leaf $leaves {
  dict set leaf_sinks [lindex $leaf 0] [lindex $leaf 1]
}
set spare_faults {}
set spare_flops 0
set clusters [dict create]
set domains [dict create clk 0 pclk 0]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^spare_(arbiter|capture|apb|fft_a|fft_b|grid)_(\d+)_} $name -> region number]} continue
  dict set clusters ${region}_$number 1
  if {![[$inst getMaster] isSequential]} continue
  incr spare_flops
  set wanted clk
  if {$region eq "apb" && $number % 2 == 0} {
    set wanted pclk
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts "spare flop $name: no clock net"
    lappend spare_faults "$name unclocked"
    continue
  }
  set net [$clock getNet]
  set leaf [plain_name $net]
  lassign [clock_root $net] domain gates
  set sinks [expr {[dict exists $leaf_sinks $leaf] ? [dict get $leaf_sinks $leaf] : "?"}]
  set gate [expr {[llength $gates] > 0 ? [lindex $gates 0] : "none"}]
  puts "spare flop $name: leaf $leaf, $sinks sinks, clock gate $gate, domain $domain, wanted $wanted"
  if {[dict exists $domains $domain]} {
    dict incr domains $domain
  }
  if {![dict exists $leaf_sinks $leaf]} {
    lappend spare_faults "$name on $leaf, not a clock leaf"
  }
  if {[llength $gates] > 0} {
    lappend spare_faults "$name behind $gate"
  }
  if {$domain ne $wanted} {
    lappend spare_faults "$name on $domain, not $wanted"
  }
  if {[dict exists $held $leaf]} {
    lappend spare_faults "$name on held leaf $leaf"
  }
}
set unflopped [expr {[dict size $clusters] - $spare_flops}]
if {$unflopped != 0} {
  lappend spare_faults "$spare_flops flops for [dict size $clusters] clusters"
}
if {$spare_flops == 0} {
  puts "FAIL leaf slots spare flops: no spare flop found"
  incr failed
} elseif {[llength $spare_faults] > 0} {
  puts "FAIL leaf slots spare flops: [llength $spare_faults] faults in $spare_flops flops of [dict size $clusters] clusters:\
    [join [lrange $spare_faults 0 9] {; }]"
  incr failed
} else {
  puts "PASS leaf slots spare flops: $spare_flops flops on ungated leaves of their own clock\
    ([dict get $domains clk] clk, [dict get $domains pclk] pclk), none on a held leaf"
}

if {$failed > 0} {
  exit 1
}
