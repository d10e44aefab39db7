source $::env(POWER_COMMON)

# LIBRARIES
foreach vt {LVT RVT SLVT SRAM} {
  foreach file [kit_liberty $vt TT] {
    read_liberty $file
  }
}
read_liberty $sram_liberty

# DESIGN
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
link_design otlrx
read_sdc $::env(POWER_SDC)

# IDEAL CLOCK SLEW
# Without a tree, a gate drives a whole branch and its slew runs to several
# ns. The power analysis caps a pin's toggle rate at 1/slew, so every pin on
# a clock net is given the slew of a built tree instead.
if {$::env(POWER_CLOCK_SLEW) ne ""} {
  set clock_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      }
    }
    $pins finish
  }
  set_input_transition $::env(POWER_CLOCK_SLEW) [get_ports {clk rx_clk*}]
  set_assigned_transition $::env(POWER_CLOCK_SLEW) $clock_pins
  set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
  puts "POWER clock_pins [llength $clock_pins]"
}

# PARASITICS
# The top's SPEF must come first, so that each partition's SPEF adds its
# side of every boundary net. Read the other way round, boundary nets lose
# the partition's side, and those driven from inside a partition lose all
# their wire.
foreach {path file} $::env(POWER_SPEF) {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# PROPAGATED CLOCKS
# The power analysis takes an ideal clock's transition, not the tree's
# slew, at every clock pin. On the routed design the clocks are propagated
# so that flops and clock buffers see the slews of the tree, and the
# synthesized netlists take the slew set above.
if {$::env(POWER_CLOCK_SLEW) eq ""} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY FILE
# One line per net bit: path below the testbench's dut, transitions per
# second and the share of time high.
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] net density duty
  dict set activity $net [list $density $duty]
}
close $handle

# DRIVER PINS
# Loads take the activity of their net's driver, so every cell output and
# every input port other than a clock is annotated from its net. Clock
# ports keep the SDC's rate.
set annotated {}
set unmatched {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [get_full_name $net]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      sta::set_power_pin_activity $pin $density $duty
      lappend annotated $pin $density
    } else {
      lappend unmatched [get_full_name $pin]
    }
  }
  $pins finish
}

foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    sta::set_power_input_port_activity $port $density $duty
  } else {
    lappend unmatched $name
  }
}

# POWER
# The SRAM Liberty is not marked as a macro, so its instances are summed
# apart and taken off the total.
set scene [sta::cmd_scene]
report_power > $::env(POWER_OUT).rpt
set design [sta::design_power $scene]
lassign [lrange $design 0 3] internal switching leakage total
set macros [get_cells -hierarchical -filter "ref_name == $sram_name"]
set macro_internal 0.0
set macro_switching 0.0
set macro_leakage 0.0
set macro_total 0.0
foreach macro $macros {
  lassign [sta::instance_power $macro $scene] internal_part switching_part leakage_part total_part
  set macro_internal [expr {$macro_internal + $internal_part}]
  set macro_switching [expr {$macro_switching + $switching_part}]
  set macro_leakage [expr {$macro_leakage + $leakage_part}]
  set macro_total [expr {$macro_total + $total_part}]
}

# The design total can fall a little short of the sum of its own groups,
# which is what the instances add up to.
set groups_total 0.0
foreach index {7 11 15 19 23} {
  set groups_total [expr {$groups_total + [lindex $design $index]}]
}

# INSTANCE TABLE
# One line per leaf instance with its group, so that the run adds up each
# partition copy and the top's own cells. A cell with a clock on an output
# is clock network, before any register test.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set table [open $::env(POWER_OUT).cells w]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq $sram_name} {
    set group sram
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list $name $group {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

# READBACK
# An annotated pin that the activity propagation never reaches reads 0.
# This happens on the SRAM read data and on the cells fed only by it, which
# are counted apart because SRAM reads stop in idle. Pins on a clock tree
# that no gate follows read the clock's own rate, and a density above
# 1/slew is clamped.
proc fed_by_macro {pin} {
  set inst [$pin instance]
  if {[get_property $inst ref_name] eq $::sram_name} {
    return 1
  }
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set fed 0
    foreach other [get_pins -of_objects [get_nets -of_objects $input]] {
      if {[get_property [$other instance] ref_name] eq $::sram_name} {
        set fed 1
      }
    }
    if {!$fed} {
      return 0
    }
  }
  return 1
}

set lost_pins {}
set clamped_pins {}
set kept 0
set clocked 0
set clamped 0
set lost 0
set behind_macro 0
foreach {pin density} $annotated {
  lassign [get_property $pin activity] got duty origin
  if {$origin eq "clock"} {
    incr clocked
  } elseif {$origin ne "user"} {
    if {$density > 0} {
      if {[fed_by_macro $pin]} {
        incr behind_macro
      } else {
        incr lost
        lappend lost_pins "[get_full_name $pin] $density $got $origin"
      }
    }
  } elseif {$got < 0.99 * $density} {
    incr clamped
    lappend clamped_pins "[get_full_name $pin] $density $got"
  } else {
    incr kept
  }
}

set report [open $::env(POWER_OUT).unmatched w]
puts $report [join $unmatched "\n"]
close $report
set report [open $::env(POWER_OUT).lost w]
puts $report [join $lost_pins "\n"]
close $report
set report [open $::env(POWER_OUT).clamped w]
puts $report [join $clamped_pins "\n"]
close $report
puts "DESIGN [sta::design_power $scene]"

puts [format "POWER total_w %.6e" $total]
puts [format "POWER groups_w %.6e" $groups_total]
puts [format "POWER internal_w %.6e" $internal]
puts [format "POWER switching_w %.6e" $switching]
puts [format "POWER leakage_w %.6e" $leakage]
puts [format "POWER macro_w %.6e" $macro_total]
puts [format "POWER macro_internal_w %.6e" $macro_internal]
puts [format "POWER macro_switching_w %.6e" $macro_switching]
puts [format "POWER macro_leakage_w %.6e" $macro_leakage]
puts "POWER macros [llength $macros]"
puts "POWER annotated [expr {[llength $annotated] / 2}]"
puts "POWER unmatched [llength $unmatched]"
puts "POWER kept $kept"
puts "POWER clocked $clocked"
puts "POWER clamped $clamped"
puts "POWER lost $lost"
puts "POWER behind_macro $behind_macro"
puts "POWER DONE"
