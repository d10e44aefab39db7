namespace eval scan_swap {
  proc swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    # SCAN ENABLE
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
      error "scan swap: [$block getName] has no connected scan_en port"
    }
    set enable_net [$enable_port getNet]

    # FLOPS TO SWAP
    # Every DFFHQN gets the SDFH of the same drive and Vt. Both have only QN,
    # so the functional data sense is unchanged.
    set flops {}
    foreach inst [$block getInsts] {
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
      }
    }

    # SWAP
    # The kit's scan flop has two more pins, which dbInst swapMaster refuses,
    # so each flop is rebuilt under its own name with its old connections.
    set counts [dict create]
    foreach flop $flops {
      lassign $flop inst master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "scan swap: no LEF master $master_name for [$inst getName]"
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set placed [$inst isPlaced]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]

      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block $master $name]
      foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
      }
      [$scan_flop findITerm SE] connect $enable_net
      if {$placed} {
        $scan_flop setLocation $x $y
        $scan_flop setOrient $orient
        $scan_flop setPlacementStatus $status
      }
      dict incr counts $master_name
    }

    # The scan inputs stay open until the chains are stitched after placement.
    puts "scan swap: [llength $flops] flops on [$enable_net getName]"
    dict for {master_name count} $counts {
      puts [format "  %-24s %6d" $master_name $count]
    }
  }
}

scan_swap::swap
