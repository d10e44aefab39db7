source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir build/handoff/$level
if {[info exists ::env(HANDOFF_DIR)]} {
  set out_dir $::env(HANDOFF_DIR)
}
file mkdir $out_dir

# DESIGN AND LIBRARIES
# All three corners are loaded, so that each port delay refers to the
# register nearest the mean clock arrival at every corner.
set corners {SS TT FF}
read_db build/$level/6_final.odb
read_kit_libraries $corners
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    foreach corner $corners {
      read_liberty -corner $corner build/$part/${part}_$corner.lib
    }
  }
}
set_kit_layer_rc
foreach corner $corners {
  read_spef -corner $corner build/$level/6_final.spef
}

# CONSTRAINTS
# The mode SDC places its port delays with a helper of the sign-off install.
# The written copy holds the result as plain commands, with every reference
# pin resolved against the routed tree.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_$mode.sdc
write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
