source $root/flow/common.tcl

set report [open $out/summary.rpt w]
proc emit {args} {
  puts $::report [join $args " "]
  flush $::report
}
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

emit session mode $mode corner $corner stage $stage

# LIBRARIES AND NETLISTS
foreach vt {LVT RVT SLVT} {
  foreach file [kit_liberty $vt $corner] {
    read_liberty $file
  }
}
read_liberty $sram_liberty

foreach netlist $netlists {
  read_verilog $netlist
}
link_design otlrx

# PARASITICS
# The reader needs the SPEF's own divider set before the file is read.
proc read_level_spef {instance file} {
  set divider /
  set channel [open $file]
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $channel
  sta::set_path_divider $divider
  if {$instance eq "top"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  sta::set_path_divider /
}

proc read_spefs {} {
  foreach {instance file} $::spefs {
    read_level_spef $instance $file
  }
}

read_spefs

# CONSTRAINTS
# With clock_tree_built set, the SDC helper propagates the clocks and counts
# the port delays from the mean arrival over the flat design's registers.
set ::clock_tree_built [expr {$stage eq "final"}]
cd $root
read_sdc flow/sdc/otlrx_$mode.sdc
cd $out

# OpenSTA passes no rising edge through a kit clock gate whose SE is held at
# 1, which would leave every gated flop without a clock in shift. scan_en is
# left free there instead, so both the scan and the functional inputs of
# every flop are timed at the shift clock, which covers the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]

  # With scan_en free, its paths into the lane clocks' flops would fall under
  # the SDC's bounds for clock crossings, which serve flop-to-flop paths.
  # scan_en keeps the shift period into every clock, as into clk.
  set shift_period [get_property [get_clocks clk] period]
  foreach lane {0 1 2 3} {
    set_max_delay $shift_period -from [get_ports scan_en] -to [get_clocks rx_clk$lane]
  }
}

# The SRAM has a typical view only, so it keeps the lane's doubled derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# The SDC asked for arrivals before its set_load lines reached the reduced
# net models, so the parasitics are read once more.
read_spefs
write_sdc $out/constraints.sdc

# SLACK BY PATH GROUP
foreach {side check} {max setup min hold} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set name [string map {" " _} $group]
    # A search frees the path ends of the one before, so the slack is taken at once.
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
      emit group $check $name none
      continue
    }
    set worst_slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [$end slack]}]
    }
    emit group $check $name wns_ps [ps $worst_slack] tns_ps [ps $total] \
      violations [llength $failing]
  }
}

# WORST PATHS
proc by_slack {first second} {
  expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}
}

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack]
  set ends [lrange [lsort -command by_slack $ends] 0 19]
  sta::redirect_file_begin $out/${check}_paths.rpt
  sta::set_report_path_format full_clock_expanded
  sta::report_path_ends $ends
  sta::redirect_file_end
  emit paths $check [llength $ends]
}

# ANNOTATION AND SETUP CHECKS
if {[llength $spefs]} {
  report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
  emit annotation read
} else {
  emit annotation none
}
# In func mode the first flop of each chain has its scan input fed from a
# scan_in port, which the SDC takes out of timing, so that pin counts as
# unconstrained. Such endpoints are listed apart, and every other finding
# stays.
sta::redirect_string_begin
check_setup -verbose
set findings [split [sta::redirect_string_end] "\n"]
set kept {}
set scan_starts {}
set unconstrained {}
set in_unconstrained 0
foreach line $findings {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ unconstrained endpoints?} $line]} {
    set in_unconstrained 1
    continue
  }
  if {$in_unconstrained && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set starts [get_fanin -to [get_pins $endpoint] -startpoints_only -flat]
    set from_scan [expr {$mode eq "func" && [llength $starts] > 0}]
    foreach start $starts {
      if {![string match {scan_in\[*\]} [get_full_name $start]]} {
        set from_scan 0
      }
    }
    if {$from_scan} {
      lappend scan_starts $endpoint
    } else {
      lappend unconstrained $endpoint
    }
    continue
  }
  set in_unconstrained 0
  if {[string trim $line] ne ""} {
    lappend kept $line
  }
}
if {[llength $unconstrained]} {
  set kept [concat [list "Warning: There are [llength $unconstrained] unconstrained endpoints."] \
              [lmap endpoint $unconstrained {string cat "  " $endpoint}] $kept]
}
set channel [open $out/check_setup.rpt w]
if {[llength $kept]} {
  puts $channel [join $kept "\n"]
}
close $channel
set channel [open $out/check_setup_scan_inputs.rpt w]
puts $channel [join $scan_starts "\n"]
close $channel
emit check_setup done scan_inputs [llength $scan_starts]

# CLOCK ARRIVALS
# {clock {min seconds max seconds}} at a clock pin, for a rising pin on a
# rising clock edge. An ideal clock has no arrival worth reporting.
proc clock_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
      set time [expr {$kind eq "ideal" ? 0.0 : [$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_name $cell]
  }
}
set partitions [lsort $partitions]
emit partitions {*}$partitions

proc level_of {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::partitions ? $first : "top"}
}

set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_name"] {
  foreach port {rclk wclk} {
    lappend sram_pins [get_pins [get_full_name $cell]/$port]
  }
}

# One record a pin: {level clock kind early late pin}, and the midpoint sums
# for the partition references below.
set records {}
array set midpoints {}
set listing [open $out/clock_arrivals.rpt w]
if {$stage eq "final"} {
  puts $listing "pin level kind clock early_ps late_ps"
} else {
  puts $listing "Clocks are ideal before the tree, so no arrival is listed."
}
proc record {pin kind} {
  set name [get_full_name $pin]
  set level [level_of $name]
  dict for {clock times} [clock_arrival $pin] {
    if {![dict exists $times min] || ![dict exists $times max]} continue
    set early [dict get $times min]
    set late [dict get $times max]
    if {$::stage eq "final"} {
      puts $::listing "$name $level $kind $clock [ps $early] [ps $late]"
    }
    lappend ::records [list $level $clock $kind $early $late $name]
    if {$kind eq "flop"} {
      lappend ::midpoints($level,$clock) [expr {($early + $late) / 2}]
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_name} {
    record $pin flop
  }
}
foreach pin $sram_pins {
  record $pin sram
}
close $listing

# Insertion over every flop and SRAM clock pin, skew over the flops alone,
# both from the late arrival.
if {$stage ne "final"} {
  emit clocks ideal
} elseif {$measure_clocks} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins [lsearch -all -inline -exact -index 1 $records $clock]
    set flops [lsort -real -index 4 [lsearch -all -inline -exact -index 2 $pins flop]]
    if {![llength $flops]} {
      emit clock $clock none
      continue
    }
    set latest [lindex [lsort -real -index 4 $pins] end]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    emit clock $clock pins [llength $pins] flops [llength $flops] \
      insertion_ps [ps [lindex $latest 4]] at [lindex $latest 5] \
      skew_ps [ps [expr {[lindex $last 4] - [lindex $first 4]}]] \
      from [lindex $first 5] to [lindex $last 5]
  }
}

# PARTITION PORTS
# A partition's reference for a clock is the mean, over its flops, of each
# flop's midpoint between early and late arrival, as the sign-off SDC helper
# takes it, and the clock's late arrival where it enters the partition.
proc reference_mean {instance clock} {
  if {![info exists ::midpoints($instance,$clock)]} {
    return ""
  }
  set values $::midpoints($instance,$clock)
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Leaf pins inside the partition on the net of one of its pins: the loads
# of an input, the driver of an output.
proc inner_pins {pin instance direction} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# {clock {arrival required}}: the latest arrival and earliest required time
# over the data paths at the pins, launched on a rising clock edge.
proc data_times {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) \^ } $tag -> clock]} continue
        set arrival [$path arrival]
        set required [$path required]
        if {[dict exists $found $clock]} {
          lassign [dict get $found $clock] earlier_arrival earlier_required
          set arrival [expr {max($arrival, $earlier_arrival)}]
          set required [expr {min($required, $earlier_required)}]
        }
        dict set found $clock [list $arrival $required]
      }
      $paths finish
    }
  }
  return $found
}

# The timer gives no Tcl access to clock uncertainty, so it is read back
# from the constraints as written.
set channel [open $out/constraints.sdc]
set constraints [read $channel]
close $channel
proc setup_uncertainty {clock} {
  set value 0.0
  foreach {line number} [regexp -all -inline -line \
                           "^set_clock_uncertainty -setup (\\S+) \\\{?$clock\\\}?\$" $::constraints] {
    set value [expr {$number * 1e-12}]
  }
  return $value
}

proc by_name {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}

# {{clock {entry mean}} main}: the references of one partition, one per
# clock entering it, each reported. The clock at the first clock port is the
# main one.
proc partition_references {instance clock_pins} {
  set references {}
  set main none
  foreach port $clock_pins {
    set arrivals {}
    foreach load [inner_pins [get_pins $instance/$port] $instance input] {
      dict for {clock times} [clock_arrival $load] {
        if {[dict exists $times max]} {
          dict lappend arrivals $clock [dict get $times max]
        }
      }
    }
    if {![dict size $arrivals]} {
      emit reference $instance $port none
      continue
    }
    if {$port eq [lindex $clock_pins 0]} {
      set main [lindex [dict keys $arrivals] 0]
    }
    dict for {clock values} $arrivals {
      set entry [tcl::mathfunc::min {*}$values]
      set mean [reference_mean $instance $clock]
      if {$mean eq ""} {
        emit reference $instance $port clock $clock pin_ps [ps $entry] mean_ps none
        continue
      }
      dict set references $clock [list $entry $mean]
      emit reference $instance $port clock $clock pin_ps [ps $entry] mean_ps [ps $mean]
    }
  }
  return [list $references $main]
}

if {$measure_budgets} {
  sta::find_requireds
  foreach instance $partitions {
    set master [get_property [get_cells $instance] ref_name]
    set clock_pins [dict get $clock_ports $master]
    lassign [partition_references $instance $clock_pins] references main

    foreach pin [lsort -command by_name [get_pins $instance/*]] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port in $clock_pins} continue
      set direction [get_property $pin direction]
      set inner [inner_pins $pin $instance $direction]
      if {![llength $inner]} {
        emit port $instance $port $direction unconnected
        continue
      }
      if {[sta::pin_sim_logic_value [lindex $inner 0]] in {0 1}} {
        emit port $instance $port $direction constant
        continue
      }
      set times [data_times $inner]
      if {![dict size $times]} {
        emit port $instance $port $direction untimed
        continue
      }

      # Inputs, per launching clock against that clock's reference.
      if {$direction eq "input"} {
        dict for {clock pair} $times {
          if {![dict exists $references $clock]} {
            emit port $instance $port input clock $clock outside
            continue
          }
          lassign [dict get $references $clock] entry mean
          emit port $instance $port input clock $clock arrival_ps [ps [lindex $pair 0]] \
            pin_ps [ps $entry] mean_ps [ps $mean]
        }
        continue
      }

      # Outputs, from the earliest required time of any launch, against the
      # main clock one period on. Every partition output budget counts from
      # that clock, crossings included.
      set required [tcl::mathfunc::min {*}[lmap pair [dict values $times] {lindex $pair 1}]]
      if {$required > 1e-3} {
        emit port $instance $port output unconstrained
        continue
      }
      if {![dict exists $references $main]} {
        emit port $instance $port output clock $main outside
        continue
      }
      lassign [dict get $references $main] entry mean
      set leave [expr {[[sta::find_clock $main] period] - [setup_uncertainty $main] + $mean - $required}]
      emit port $instance $port output clock $main required_ps [ps $required] \
        mean_ps [ps $mean] leave_ps [ps $leave]
    }
  }
}

# MINIMUM BUDGETS
# Taken at the fast corner. An input has its earliest arrival against the
# partition's reference. Where another partition drives it, the top's delay
# from the sending pin and the sender's mean clock are reported instead, and
# both minimums are added when judged. An output that only the top captures
# has its latest hold required time.

# {clock {arrival pins}}: the earliest arrival at the pins over the data
# paths launched on a rising clock edge, with the pins of that path.
proc early_paths {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) \^ } $tag -> clock]} continue
        lappend found [list $clock [$path arrival] [$path pins]]
      }
      $paths finish
    }
  }
  return $found
}

# Arrival at the first pin of a path's pin list, on that same path. Each
# stored path at a pin keeps its own predecessors, so the one whose pins are
# exactly the list is the path itself.
proc arrival_on {trail} {
  set vertex [lindex [[lindex $trail 0] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[$path pins] eq $trail} {
        $paths finish
        return [$path arrival]
      }
    }
    $paths finish
  }
  return ""
}

if {$measure_minimums} {
  sta::find_requireds

  # Partition output by its driver
  set output_of {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "output"} continue
      set port [string range [get_full_name $pin] [string length $instance/] end]
      foreach driver [inner_pins $pin $instance output] {
        dict set output_of [get_full_name $driver] [list $instance $port]
      }
    }
  }

  foreach instance $partitions {
    set master [get_property [get_cells $instance] ref_name]
    set clock_pins [dict get $clock_ports $master]
    lassign [partition_references $instance $clock_pins] references main

    foreach pin [lsort -command by_name [get_pins $instance/*]] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port in $clock_pins} continue
      set direction [get_property $pin direction]
      set inner [inner_pins $pin $instance $direction]
      if {![llength $inner]} {
        emit early $instance $port $direction unconnected
        continue
      }
      if {[sta::pin_sim_logic_value [lindex $inner 0]] in {0 1}} {
        emit early $instance $port $direction constant
        continue
      }

      # Inputs, split by where the earliest path leaves the top
      if {$direction eq "input"} {
        set paths [early_paths $inner]
        if {![llength $paths]} {
          emit early $instance $port input untimed
          continue
        }
        set launches {}
        set hops {}
        set unmatched 0
        foreach path $paths {
          lassign $path clock arrival trail
          set sender ""
          for {set index 1} {$index < [llength $trail]} {incr index} {
            set level [level_of [get_full_name [lindex $trail $index]]]
            if {$level ne "top"} {
              set sender [get_full_name [lindex $trail $index]]
              break
            }
          }
          if {$sender eq ""} {
            if {![dict exists $launches $clock] || $arrival < [dict get $launches $clock]} {
              dict set launches $clock $arrival
            }
            continue
          }
          set leave [arrival_on [lrange $trail $index end]]
          if {$leave eq "" || ![dict exists $output_of $sender]} {
            set unmatched 1
            continue
          }
          set key [list {*}[dict get $output_of $sender] $clock]
          set wire [expr {$arrival - $leave}]
          if {![dict exists $hops $key] || $wire < [dict get $hops $key]} {
            dict set hops $key $wire
          }
        }
        if {$unmatched} {
          emit early $instance $port input unmatched
        }
        dict for {clock arrival} $launches {
          if {![dict exists $references $clock]} {
            emit early $instance $port input clock $clock outside
            continue
          }
          lassign [dict get $references $clock] entry mean
          emit early $instance $port input clock $clock arrival_ps [ps $arrival] \
            pin_ps [ps $entry] mean_ps [ps $mean]
        }
        dict for {key wire} $hops {
          lassign $key sender sender_port clock
          set sender_mean [reference_mean $sender $clock]
          if {![dict exists $references $clock] || $sender_mean eq ""} {
            emit early $instance $port input clock $clock outside
            continue
          }
          lassign [dict get $references $clock] entry mean
          emit early $instance $port input from $sender $sender_port clock $clock wire_ps [ps $wire] \
            sender_mean_ps [ps $sender_mean] pin_ps [ps $entry] mean_ps [ps $mean]
        }
        continue
      }

      # Outputs, by the level of their endpoints. One that reaches another
      # partition is judged from that partition's input. Endpoints back in
      # the sending partition are its own paths.
      set levels {}
      foreach end [get_fanout -from $inner -endpoints_only -flat] {
        set level [level_of [get_full_name $end]]
        if {$level ne $instance} {
          lappend levels [expr {$level eq "top" ? "top" : "partition"}]
        }
      }
      set levels [lsort -unique $levels]
      if {$levels eq "partition"} {
        emit early $instance $port output hop
        continue
      }
      if {$levels ne "top"} {
        emit early $instance $port output [expr {[llength $levels] ? "mixed" : "unconstrained"}]
        continue
      }
      set requireds {}
      foreach driver $inner {
        foreach edge {rise fall} {
          set paths [[lindex [$driver vertices] 0] path_iterator $edge min]
          while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) \^ } $tag -> clock]} continue
            set required [$path required]
            if {$required < -1e-3} continue
            if {![dict exists $requireds $clock] || $required > [dict get $requireds $clock]} {
              dict set requireds $clock $required
            }
          }
          $paths finish
        }
      }
      if {![dict size $requireds]} {
        emit early $instance $port output unconstrained
        continue
      }
      dict for {clock required} $requireds {
        if {![dict exists $references $clock]} {
          emit early $instance $port output clock $clock outside
          continue
        }
        lassign [dict get $references $clock] entry mean
        emit early $instance $port output clock $clock required_ps [ps $required] mean_ps [ps $mean]
      }
    }
  }
}

emit done
close $report
