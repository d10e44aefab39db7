source [file join [file dirname [info script]] stage.tcl]

set level $::env(LEVEL)
set out_dir build/$level
set started [clock seconds]

open_built_stage $level 4_cts {SS FF}
set max_layer [dict get $max_routing_layer $level]
file mkdir $out_dir/reports

# GLOBAL ROUTE

# M2 carries the cell pins and the rails' vias, so it gets the largest
# reduction. The top's M7 is shared with its power straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$max_layer 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks "global route"

# REPAIR AFTER GLOBAL ROUTE

# The resizer leaves a net under case analysis alone, so scan_en is freed
# for the slew repair, as shift mode drives it.
# On global route parasitics every repeater re-routes its net, which on the
# top's long nets ran for over an hour. The top repairs on placement
# parasitics here, and on extracted ones in the ECO stage.
# The router then has to follow the new nets from the start, or it stops on
# the first moved cell.
if {$level eq "otlrx"} {
  estimate_parasitics -placement
  global_route -start_incremental
}
# The top's long nets read up to 60% more slew once routed round the
# partitions than on placement parasitics, so its repair aims 15% under the
# limit, with a repeater at least every 80 um as in placement.
unset_case_analysis [get_ports scan_en]
if {$level eq "otlrx"} {
  repair_design -slew_margin 15 -max_wire_length 80
} else {
  repair_design
}
set_case_analysis 0 [get_ports scan_en]
if {$level ne "otlrx"} {
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_route_congestion_timing.rpt
estimate_parasitics -global_routing
report_corner_slacks "route slack after repair"

# ANTENNAS

# The kit's technology LEF states no antenna rules, so this reports nothing
# on ASAP7. It stays, so that a rule added to the LEF is seen.
check_antennas -report_file $out_dir/reports/5_route_antennas.rpt

# FILL

# Every row is filled before detailed routing, since signoff's deck checks
# filled rows and fillers carry no signal pins.
# Each Vt has its own implant, so each gets fillers of its own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# DETAILED ROUTE

detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations $violations"

report_corner_slacks "route slack (global route parasitics)"
puts "route run seconds [expr {[clock seconds] - $started}]"

write_db $out_dir/5_route.odb
