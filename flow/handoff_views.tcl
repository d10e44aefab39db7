source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir build/handoff/$level
if {[info exists ::env(HANDOFF_DIR)]} {
  set out_dir $::env(HANDOFF_DIR)
}
set work_dir build/handoff/work/$level
if {[info exists ::env(WORK_DIR)]} {
  set work_dir $::env(WORK_DIR)
}
file mkdir $out_dir $work_dir

# DESIGN AND LIBRARIES
# One corner a session, as for the partition views: with several loaded,
# every arc of the model gets the slow clock-to-output.
read_db build/$level/6_final.odb
read_kit_libraries $corner
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    read_liberty -corner $corner build/$part/${part}_$corner.lib
  }
}

# CONSTRAINTS
# The port driving cell would be counted into every arc of the model, so the
# view is written from a copy of the SDC without it.
set source [open flow/sdc/${level}_func.sdc]
set sdc_text [read $source]
close $source
set filtered_sdc $work_dir/views_$corner.sdc
set filtered [open $filtered_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $filtered $line
  }
}
close $filtered
set ::clock_tree_built 1
read_sdc $filtered_sdc

# PARASITICS
set_kit_layer_rc
read_spef build/$level/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
