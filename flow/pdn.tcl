source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set out_dir build/$level

read_db $out_dir/2_floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND STRAPS

# Partitions end on M6 and bring their supply pins out there. The top adds
# M7 to M9, and its pins are the M9 straps over the whole die.
if {$level eq "otlrx"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The top's port rows need straps of their own: an M6 pair inside the four
# rows under the lanes, and an M5 and an M7 pair in the column east of the
# crossbar, which the partition halos cut off from the rest of the grid.
set m5_offset 0.3
set m6_offset 0.513
set m7_offset 2.7
if {$level eq "otlrx"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set xbar_east [expr {double([[[$block findInst u_xbar] getBBox] xMax]) / $dbu}]
  set m5_offset [expr {fmod($xbar_east + 1.704 - $core_x0, 5.4)}]
  set m6_offset 0.27
  set m7_offset [expr {fmod($xbar_east + 1.304 - $core_x0, 5.4)}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "otlrx"} {
  # V6 and V8 arrays at the default pitch break the cut spacing rules of the
  # kit's deck, so both connections get a wider cut pitch.
  # Each partition's current comes down through M7 onto its M6 pins. With
  # M7 at 10.8 um and M8 and M9 at 21.6 um the top alone dropped 3.6%, so M7
  # runs every 5.4 um and M8 and M9 every 10.8 um, which leaves about three
  # quarters of the M7 tracks to signals.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4 -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MACROS

# The SRAMs' supply pins are M4 rails across the macro, reached by the M5
# straps that run over it. Partitions are reached from the top's M7 straps
# down to their M6 pins. The halo keeps the top's own M1 to M6 grid off the
# partitions' unobstructed margins, where their own routing may run.
# The core grid leaves one M5 strap across each SRAM, so the whole macro
# current ran through a few V4 cuts and one narrow strap (1.8% of drop at
# 2 mW). Its own M5 straps at 1.08 um reach every M4 rail at seven points
# and climb to the core's M6 straps over the macro.
if {$level eq "otl_lane"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
if {$level eq "otlrx"} {
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells otl_lane -halo {1.08 0.27 1.08 1.08}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name crossbar -voltage_domains CORE -macro -cells otl_xbar -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid crossbar -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_pdn.odb
