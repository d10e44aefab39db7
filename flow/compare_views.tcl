file mkdir $out

# VIEW SESSION
# The analysis switches are those of the flat session.
if {$session_kind eq "view"} {
  source $root/flow/common.tcl
  read_db $database
  read_kit_libraries $corner
  foreach view $views {
    read_liberty -corner $corner $view
  }
  set ::clock_tree_built 1
  read_sdc $constraints_file
  set_propagated_clock [all_clocks]
  set_kit_layer_rc
  read_spef $top_spef
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
}

# FLAT SESSION
if {$session_kind eq "flat"} {
  set mode func
  set stage final
  set measure_clocks 0
  set measure_budgets 0
  set measure_minimums 0
  source $root/tests/flat/flat.tcl
  cd $root
}

# PARTITION PINS
set channel [open $pin_list]
set listed [split [string trim [read $channel]] "\n"]
close $channel

set results [open $out/pins.rpt w]
puts $results "session $session_kind $corner"

set missing 0
foreach name $listed {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    puts $results "missing $name"
    incr missing
  }
}
if {$missing} {
  close $results
  error "$missing listed partition pins are not in the $session_kind design"
}

foreach instance $instances {
  foreach pin [get_pins -quiet $instance/*] {
    set name [get_full_name $pin]
    if {$name ni $listed} {
      puts $results "unlisted $name [get_property $pin direction]"
    }
  }
}

# WORST SLACK THROUGH EACH PIN
# One search a pin for both checks. The worst path of every path group is
# returned, so the lowest of them is the pin's worst.
foreach name $listed {
  set pin [get_pins $name]
  set worst [dict create max none min none]
  foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set check [$end min_max]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict get $worst $check] eq "none" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  set figures [lmap check {max min} {
    set value [dict get $worst $check]
    expr {$value eq "none" ? "none" : [format %.2f $value]}
  }]
  puts $results "pin $name [get_property $pin direction] setup [lindex $figures 0] hold [lindex $figures 1]"
}

puts $results done
close $results
