source [file join [file dirname [info script]] stage.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set source_stage $::env(SOURCE_STAGE)
set target_stage $::env(TARGET_STAGE)
set out_dir build/$level
set started [clock seconds]

# OPEN THE ROUTED DATABASE

read_db $out_dir/$source_stage.odb
read_kit_libraries {SS FF}
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    foreach corner {SS FF} {
      read_liberty -corner $corner build/$part/${part}_$corner.lib
    }
  }
}
set_kit_layer_rc
set_dont_use $dont_use_cells
set max_layer [dict get $max_routing_layer $level]
set_routing_layers -signal $min_routing_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
file mkdir $out_dir/reports

# EXTRACTED PARASITICS

# Read ahead of the SDC, since the port delays take their reference pins
# from the clock arrivals when the SDC is read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${target_stage}_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/${target_stage}_before.spef
}
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_$mode.sdc
set_propagated_clock [all_clocks]
report_corner_slacks "eco $mode before"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/reports/${target_stage}_drv_before.rpt

# Pins and places of every net, to find the nets that the repair touches.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# REPAIR

# scan_en is freed for the slew repair and for hold in func mode, as in the
# flow, and held at its mode's value for the rest.
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis $scan_value [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 2 -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin 4 -allow_setup_violations
set_dont_use $dont_use_cells
set_case_analysis $scan_value [get_ports scan_en]
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires.
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
puts "eco $mode: $touched nets touched"

# ROUTE THE CHANGES

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
if {$touched > 0} {
  detailed_route -output_drc $out_dir/reports/${target_stage}_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco $mode detailed route violations [detailed_route_num_drvs]"
}
global_connect

# REPORT

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${target_stage}.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/${target_stage}.spef
}
report_corner_slacks "eco $mode after"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/reports/${target_stage}_drv.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/${target_stage}_hold.rpt
puts "eco run seconds [expr {[clock seconds] - $started}]"

write_db $out_dir/$target_stage.odb
