# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set vt_tags {LVT L RVT R SLVT SL}

# Liberty of one Vt flavour at one corner (SS, TT or FF).
proc kit_liberty {vt corner} {
  set dir $::lib_dir
  list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_seq_liberty {vt corner} {
  return $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# MACROS
# The SRAM ships with a typical view only, so every corner reads the same file.
set sram_name fakeregfile_64x64
set sram_liberty $lib_dir/$sram_name.lib
set sram_lef $lef_dir/$sram_name.lef

# CELL CHOICE
set flow_vts {LVT RVT}
set flop_vt LVT

# The platform bars the xp and x1p sizes for congestion, and SDF and ICG
# cells from mapping. DFFHQx4 is barred because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_hi_cell {TIEHIx1_ASAP7_75t_L H}
set tie_lo_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# PHYSICAL VIEWS
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
proc kit_cell_lef {vt} {
  return $::lef_dir/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
}
set site_name asap7sc7p5t

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer [dict create otlrx M7 otl_lane M6 otl_xbar M6]
set min_clock_layer M4

# OPENROAD SESSION
proc read_kit_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt [concat $::flow_vts SLVT] {
      foreach file [kit_liberty $vt $corner] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner $::sram_liberty
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach vt [concat $::flow_vts SLVT] {
    read_lef [kit_cell_lef $vt]
  }
  read_lef $::sram_lef
}

# Layer RC follows the platform's correlation, with the clock estimated on M5
# instead of the platform's averaged 51 ohm/um, which overstates a tree that
# is routed on M5 and above.
proc set_kit_layer_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
