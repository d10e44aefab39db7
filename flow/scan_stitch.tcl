namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable max_length 250

  # The clock port behind a flop: up its clock pin through buffers, inverters
  # and clock gates.
  proc domain_of {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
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
        set iterm [$cell findITerm CLK]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set iterm [$cell findITerm A]
      } else {
        break
      }
    }
    error "scan stitch: the clock of [$flop getName] reaches no clock port"
  }

  proc inputs_on {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    return $sinks
  }

  # The net behind a scan input's port buffers, where the chain starts.
  proc chain_head {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set sinks [inputs_on $net]
      if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        break
      }
      set net [[[lindex $sinks 0] getInst] getFirstOutput]
      if {$net ne "NULL"} {
        set net [$net getNet]
      }
    }
    return $net
  }

  # The tie cell that drives a scan output, as {sink tie_net tie_cell}, where
  # sink is the port or port buffer input to reconnect. Empty when the output
  # already has a driver.
  proc chain_tail {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match TIE* $master]} {
        return [list $sink $net $cell]
      }
      if {![string match BUF* $master]} {
        break
      }
      set sink [$cell findITerm A]
      set net [$sink getNet]
    }
    return {}
  }

  proc port_index {name} {
    regexp {\[([0-9]+)\]$} $name -> index
    return $index
  }

  proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # A buffer beside a scan port, between the port and the chain. A scan
  # input drove nothing when the ports were buffered, so the chain's first
  # flop would hang on the pin.
  proc buffer_port {bterm} {
    variable block
    set master [[ord::get_db] findMaster [lindex $::buffer_cell 0]]
    set core [$block getCoreArea]
    lassign [pin_centre $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ name
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    }
  }

  # True when a port's net reaches the chain only through a buffer.
  proc port_buffered {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [expr {![$master isBlock] && [string match BUF* [$master getName]]}]
  }

  # Flops in the order of a chain through one strip: bands of 2 um from south
  # to north, walked east and west in turn.
  proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }

  proc stitch {} {
    variable block
    variable max_length
    set level [$block getName]
    set band [expr {2 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]

    # FLOPS BY DOMAIN
    set domains [dict create]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [domain_of $inst] $inst
      }
    }

    # FREE SCAN PORTS
    # A pair is free when its input drives nothing and its output is tied,
    # which leaves out the ports that the RTL passes on to partitions.
    set heads [dict create]
    set tails [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match {scan_in\[*\]} $name]} {
        set net [chain_head $bterm]
        if {$net ne "NULL" && ![llength [inputs_on $net]]} {
          dict set heads [port_index $name] [list $bterm $net]
        }
      } elseif {[string match {scan_out\[*\]} $name]} {
        set tail [chain_tail $bterm]
        if {[llength $tail]} {
          dict set tails [port_index $name] [list $bterm {*}$tail]
        }
      }
    }
    set pairs [lsort -integer [lmap index [dict keys $heads] {
      if {![dict exists $tails $index]} continue
      set index
    }]]

    # CHAINS PER DOMAIN
    # Each domain gets the chains its flops need, and spare port pairs go to
    # the domain with the longest chains, so that every port pair is used.
    set chains [dict create]
    set needed 0
    dict for {domain flops} $domains {
      set count [expr {([llength $flops] + $max_length - 1) / $max_length}]
      dict set chains $domain $count
      incr needed $count
    }
    puts "scan stitch: $level needs $needed chains of at most $max_length flops and has [llength $pairs] free scan port pairs"
    dict for {domain flops} $domains {
      puts [format "  %-10s %6d flops" $domain [llength $flops]]
    }
    if {$needed > [llength $pairs]} {
      error "scan stitch: $level needs $needed chains but has [llength $pairs] scan port pairs"
    }
    set sizes [dict map {domain flops} $domains {llength $flops}]
    for {set spare [expr {[llength $pairs] - $needed}]} {$spare > 0} {incr spare -1} {
      set longest ""
      set worst 0.0
      dict for {domain count} $chains {
        set size [dict get $sizes $domain]
        if {$count < $size && double($size) / $count > $worst} {
          set worst [expr {double($size) / $count}]
          set longest $domain
        }
      }
      if {$longest eq ""} {
        break
      }
      dict incr chains $longest
    }

    # ORDER
    # A domain is cut into strips of equal flop count from west to east, one
    # chain a strip.
    set ordered {}
    dict for {domain flops} $domains {
      set count [dict get $chains $domain]
      set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
      set size [llength $by_x]
      for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $size / $count}]
        set last [expr {($strip + 1) * $size / $count - 1}]
        lappend ordered [list $domain [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}] $band]]
      }
    }

    # STITCH
    file mkdir build/$level/reports
    set report [open build/$level/reports/3_place_scan_chains.rpt w]
    set stitched {}
    puts $report [format "%-6s %-10s %6s  %-14s %-14s %s" chain domain length scan_in scan_out "first and last flop"]
    foreach pair $pairs chain $ordered {
      if {$chain eq ""} {
        puts "scan stitch: scan_in\[$pair\] and scan_out\[$pair\] are left unused"
        continue
      }
      lassign $chain domain flops
      lassign [dict get $heads $pair] in_port net
      lassign [dict get $tails $pair] out_port sink tie_net tie_cell

      # Start at the end nearer the scan input pin.
      lassign [pin_centre $in_port] pin_x pin_y
      lassign [[lindex $flops 0] getLocation] head_x head_y
      lassign [[lindex $flops end] getLocation] tail_x tail_y
      if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
        set flops [lreverse $flops]
      }

      # A synchronizer's first stage must feed nothing but its second stage
      # in functional mode, so it never drives a scan output.
      if {[string match *sync_stage1* [[lindex $flops end] getName]]} {
        for {set last [expr {[llength $flops] - 2}]} {$last >= 0} {incr last -1} {
          if {![string match *sync_stage1* [[lindex $flops $last] getName]]} {
            break
          }
        }
        if {$last < 0} {
          error "scan stitch: chain $pair holds only synchronizer first stages"
        }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
      }

      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName].scan_out"]
          $output connect $net
        }
      }
      $sink disconnect
      $sink connect $net
      if {![llength [inputs_on $tie_net]] && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_net
      }

      lappend stitched $pair
      set ends [lmap flop [list [lindex $flops 0] [lindex $flops end]] {string map {\\ {}} [$flop getName]}]
      puts $report [format "%-6d %-10s %6d  %-14s %-14s %s %s" $pair $domain [llength $flops] \
        [$in_port getName] [$out_port getName] {*}$ends]
    }
    close $report
    puts "scan stitch: [llength $ordered] chains in build/$level/reports/3_place_scan_chains.rpt"

    # PORT BUFFERS
    set buffered 0
    foreach pair $stitched {
      foreach bterm [list [lindex [dict get $heads $pair] 0] [lindex [dict get $tails $pair] 0]] {
        if {[$bterm getNet] ne "NULL" && ![port_buffered $bterm]} {
          buffer_port $bterm
          incr buffered
        }
      }
    }
    puts "scan stitch: $buffered scan ports buffered after stitching"

    # SCAN ENABLE
    # The resizer leaves a net under case analysis alone, and the enable now
    # reaches every flop. It is freed for the rest of this session, so that
    # repair buffers it.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
  }
}

scan_stitch::stitch
