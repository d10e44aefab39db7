source [file join [file dirname [info script]] .. flow common.tcl]

set mark hold_buffers:

read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
puts "$mark level [$block getName]"

# LIBRARIES
# Only the sequential flag of each master is read from them, which any one
# corner gives.
read_kit_libraries FF

set sequential 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      incr sequential
    }
  }
}
puts "$mark sequential_masters $sequential"

# A kit cell without Liberty would be walked through as if it were logic.
set checked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [dict exists $checked $name]} {
    continue
  }
  dict set checked $name 1
  set has_signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set has_signal 1
      break
    }
  }
  if {$has_signal && [llength [get_lib_cells -quiet */$name]] == 0} {
    puts "$mark unlinked $name"
  }
}

# ENDPOINTS
proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}
}

# Ports seen from a D pin through at most this many logic cells, not
# counting buffers and inverters.
set fanin_logic_levels 2

proc input_ports {iterm} {
  global fanin_logic_levels
  set ports {}
  set pending [list [list [$iterm getNet] 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net levels
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_endpoint $inst]} {
        continue
      }
      set next_levels [expr {[is_repeater $inst] ? $levels : $levels + 1}]
      if {$next_levels > $fanin_logic_levels} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [list [$input getNet] $next_levels]
        }
      }
    }
  }
  return $ports
}

# Class order also breaks a tie at equal distance.
set class_order {serdes sram stream_data scan_si sync other_d partition other}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $::sram_name} {
    return sram
  }
  if {[$master isBlock]} {
    return [expr {[string match stream_data* $pin] ? "stream_data" : "partition"}]
  }
  if {$pin eq "SI"} {
    return scan_si
  }
  if {$pin ne "D"} {
    return other
  }
  if {[string match *sync_stage1* [$inst getName]]} {
    return sync
  }
  set ports [input_ports $iterm]
  foreach port $ports {
    if {[string match stream_data* $port]} {
      return stream_data
    }
  }
  foreach port $ports {
    if {[regexp {^rx_(data|valid|los)[0-9]*(\[|$)} $port]} {
      return serdes
    }
  }
  return other_d
}

set max_stages 64

# Breadth first through logic from the buffer output, stopping at the first
# stage that reaches any register, macro, partition or output port.
proc nearest_endpoints {buffer} {
  set frontier [list $buffer]
  set seen [dict create [$buffer getName] 1]
  for {set stage 0} {$stage < $::max_stages && [llength $frontier] > 0} {incr stage} {
    set found {}
    set next {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] ne "INPUT"} {
            lappend found [list port [$bterm getName] [$bterm getBBox]]
          }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[is_endpoint $load_inst]} {
            lappend found [list pin $load]
          } elseif {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend next $load_inst
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return [list $stage $found]
    }
    set frontier $next
  }
  return {}
}

proc endpoint_record {endpoint} {
  if {[lindex $endpoint 0] eq "port"} {
    lassign $endpoint kind name box
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list other port:$name $x $y]
  }
  set iterm [lindex $endpoint 1]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [list [endpoint_class $iterm] $name $x $y]
}

proc key_before {first second} {
  foreach a $first b $second {
    if {$a eq $b} {
      continue
    }
    if {[string is double $a] && [string is double $b]} {
      return [expr {$a < $b}]
    }
    return [expr {[string compare $a $b] < 0}]
  }
  return 0
}

# HOLD BUFFERS
set units [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
    puts "$mark not_buffer $name $master_name"
    continue
  }
  incr count
  set origin [$inst getLocation]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      lassign [$output getAvgXY] ok ox oy
      if {$ok} {
        set origin [list $ox $oy]
      }
    }
  }
  set result [nearest_endpoints $inst]
  if {$result eq ""} {
    puts "$mark buffer $name $master_name none -1 - 0 -"
    continue
  }
  lassign $result stage endpoints

  # Nearest by placed distance, then by class order.
  set best {}
  set classes {}
  foreach endpoint $endpoints {
    lassign [endpoint_record $endpoint] class endpoint_name x y
    if {$class ni $classes} {
      lappend classes $class
    }
    set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    set key [list $distance [lsearch $class_order $class] $endpoint_name]
    if {$best eq "" || [key_before $key [lindex $best 0]]} {
      set best [list $key $class $endpoint_name]
    }
  }
  lassign $best key class endpoint_name
  puts [format "%s buffer %s %s %s %d %s %.3f %s" $mark $name $master_name $class $stage $endpoint_name \
    [expr {double([lindex $key 0]) / $units}] [join [lsort $classes] ,]]
}
puts "$mark buffers $count"
puts "$mark end"
