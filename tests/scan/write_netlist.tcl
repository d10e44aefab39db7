read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)

# CHAIN REPORT
# The chains are traced again in the database, because the clock tree,
# repair and ECO stages rewire scan nets after the stitch wrote its report.
set block [ord::get_db_block]

proc port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Scan inputs of flops and scan output ports behind a net, through buffers
# and inverters.
proc scan_targets {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  if {$depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDFHx\w+_ASAP7_75t_} $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)\w+_ASAP7_75t_} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_targets $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# The clock port behind a flop, or none, which the check then reports.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_inputs [list [port_index [$bterm getName]] $bterm]
  }
}

# A scan input that reaches no flop and no scan output serves a partition
# or is unused. Its flops, if it had any, are missed by the flop count.
set report [open $::env(SCAN_CHAINS) w]
puts $report [format "%-6s %-10s %6s  %-14s %-14s %s" chain domain length scan_in scan_out "first and last flop"]
set breaks {}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set found [scan_targets $net 0]
  if {![llength $found]} {
    continue
  }
  set flops {}
  set seen [dict create]
  while {1} {
    if {[llength $found] != 1} {
      set after [expr {[llength $flops] ? "flop [llength $flops] ([plain_name [lindex $flops end]])" : [$bterm getName]}]
      set targets [lmap target $found {plain_name [lindex $target 1]}]
      lappend breaks "chain $index: after $after the scan path reaches [expr {[llength $targets] ? [join $targets {, }] : {nothing}}]"
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {[port_index [$target getName]] != $index} {
        lappend breaks "chain $index: ends at [$target getName]"
      } elseif {![llength $flops]} {
        lappend breaks "chain $index: holds no flop"
      } else {
        puts $report [format "%-6d %-10s %6d  %-14s %-14s %s %s" $index [clock_port [lindex $flops 0]] \
          [llength $flops] [$bterm getName] [$target getName] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
      }
      break
    }
    if {[dict exists $seen [$target getName]]} {
      lappend breaks "chain $index: loops back to [plain_name $target]"
      break
    }
    dict set seen [$target getName] 1
    lappend flops $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend breaks "chain $index: flop [plain_name $target] has no QN connection"
      break
    }
    set found [scan_targets $net 0]
  }
}
close $report

foreach text $breaks {
  puts "scan chains: $text"
}
if {[llength $breaks]} {
  error "[llength $breaks] chains broken in $::env(SCAN_DATABASE)"
}
