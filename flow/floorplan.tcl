source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set out_dir build/$level

# READ DESIGN

read_kit_lefs
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    read_lef build/$part/$part.lef
  }
}
read_kit_libraries SS
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    read_liberty -corner SS build/$part/${part}_SS.lib
  }
}
read_verilog $out_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE

# Cell area of each synthesized netlist (um2), before scan flops are swapped
# in. The outline below is derived from these figures and no other, so that
# it stays put while the RTL changes. Update them from the synthesis reports
# until the RTL is frozen.
set cell_area [dict create \
  otl_lane 1472.0 \
  otl_xbar 3161.0 \
  otlrx    1919.0]

set lane_utilization 0.54
set xbar_utilization 0.50

# Steps that keep partition pins on the M5 (0.048 um) and site (0.054 um)
# grids across the edge, and rows on the M4 grid.
set x_step 0.432
set y_step 2.16
proc step_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set sram_master [[ord::get_db] findMaster $sram_name]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

set part_margin 1.08    ;# partition die edge to its core
set die_margin_x 1.296  ;# top die edge to its core, on the M1, M5 and site grids
set die_margin_y 1.08
set sram_keepout 2.16   ;# rows kept clear north and south of the SRAM row
set lane_gap 1.728      ;# between neighbouring lanes
set xbar_gap 4.32       ;# between lanes 2 and 3 and the crossbar, for sizing the lanes
set xbar_channel 8.64   ;# between lanes 2 and 3 and the crossbar, as built

# The SRAM row, its channels and its keep-outs count as used, so a lane core
# of width w and height h holds cell_area + w * band at 54%.
set sram_band [expr {$sram_height + 2 * $sram_keepout}]

# The crossbar core is twice as wide as tall, the longest the plan allows.
set xbar_core_height [step_up [expr {sqrt([dict get $cell_area otl_xbar] / $xbar_utilization / 2)}] $y_step]
set xbar_core_width [step_up [expr {[dict get $cell_area otl_xbar] / $xbar_utilization / $xbar_core_height}] $x_step]
set xbar_width [expr {$xbar_core_width + 2 * $part_margin}]
set xbar_height [expr {$xbar_core_height + 2 * $part_margin}]

# Start from the narrowest lane whose SRAM channels are 8 um and widen it
# until four lanes make a die twice as wide as the lanes and crossbar are tall.
set lane_core_width [step_up [expr {5 * $sram_width + 3 * 8.0}] $x_step]
while {1} {
  set lane_core_height [step_up [expr {([dict get $cell_area otl_lane] / $lane_core_width + $sram_band) / $lane_utilization}] $y_step]
  set lane_width [expr {$lane_core_width + 2 * $part_margin}]
  set lane_height [expr {$lane_core_height + 2 * $part_margin}]
  set die_width [expr {4 * $lane_width + 3 * $lane_gap + 2 * $die_margin_x}]
  set die_height [expr {$lane_height + $xbar_gap + $xbar_height + 2 * $die_margin_y}]
  if {$die_width >= 2 * $die_height} {
    break
  }
  set lane_core_width [expr {$lane_core_width + $x_step}]
}

# The lanes are sized for the narrowest crossbar channel. Global routing then
# found up to 173 wires across one section of that channel (lane 2's slices
# going east to the crossbar, the status and read controls of lanes 2 and 3
# going west to the top band) against about 175 tracks, and the router sent
# the rest round the south edge of the die. The channel is built twice as
# wide, which leaves the die 1.95 times as wide as tall.
set die_height [expr {$die_height - $xbar_gap + $xbar_channel}]

# The top's own cells share the north band with the lane 0 and 1 buses.
set band_area [expr {($die_width - 2 * $die_margin_x) * ($die_height - 2 * $die_margin_y - $lane_height) - $xbar_width * $xbar_height}]
puts [format "OUTLINE top band %.0f um2 for %.0f um2 of the top's cells (%.0f%%)" \
  $band_area [dict get $cell_area otlrx] [expr {100 * [dict get $cell_area otlrx] / $band_area}]]

set sizes [dict create \
  otl_lane [list $lane_width $lane_height] \
  otl_xbar [list $xbar_width $xbar_height] \
  otlrx    [list $die_width $die_height]]
lassign [dict get $sizes $level] width height
puts [format "OUTLINE %s: die %.3f x %.3f um" $level $width $height]

# DIE AND ROWS

# The top's core reaches into the die margins on the south, east and north
# sides, so that the port buffers of the SerDes inputs and the output stream
# get rows beside their pins: three rows under the lanes, below two rows
# left clear, and a column east of the crossbar. The top's M5 straps stop at
# the lanes' grid halo, 0.27 um below them, and a row rail at that height
# hung on its M1 alone (20 mV of drop on VSS). Its west edge stays where the lanes were sized.
set port_row_margin 0.27   ;# die edge to the top's core, south and north
set east_core_margin 0.432 ;# on the M1, M5 and site grids
set port_rows 5            ;# rows between the south core edge and the lanes
set east_column 3.456      ;# crossbar east edge to the top's core edge
if {$level eq "otlrx"} {
  set core_box [list $die_margin_x $port_row_margin [expr {$width - $east_core_margin}] [expr {$height - $port_row_margin}]]
} else {
  set core_box [list $part_margin $part_margin [expr {$width - $part_margin}] [expr {$height - $part_margin}]]
}
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# PIN PLACEMENT HELPERS

# Pins of one port group, ascending bit order.
proc group_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Nearest routing track of a layer to a coordinate along an edge (um).
proc on_track {layer_name coordinate} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set index [expr {round(($coordinate * $::dbu - $origin) / double($step))}]
  return [um [expr {$origin + $index * $step}]]
}

# One pin on an edge at a coordinate along it, as a minimum-width stub.
proc edge_pin {name edge position layer_name} {
  set layer [$::tech findLayer $layer_name]
  set pin_width [um [$layer getWidth]]
  set pin_length 0.192
  set position [on_track $layer_name $position]
  switch $edge {
    south {set location [list $position [expr {$pin_length / 2}]]}
    north {set location [list $position [expr {$::height - $pin_length / 2}]]}
    west  {set location [list [expr {$pin_length / 2}] $position]}
    east  {set location [list [expr {$::width - $pin_length / 2}] $position]}
  }
  if {$edge eq "south" || $edge eq "north"} {
    set size [list $pin_width $pin_length]
  } else {
    set size [list $pin_length $pin_width]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Pins spread evenly over a stretch of an edge, in the given order from the
# low end, alternating over the layers given.
proc spread_pins {names edge low high layers} {
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    edge_pin [lindex $names $i] $edge [expr {$low + ($i + 0.5) * $pitch}] $layer
  }
}

# Instances whose master is a given block, in name order.
proc instances_of {master_name} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

switch $level {
  otl_lane {
    # SRAM ROW

    # Each SRAM has its pins on the west edge of its R0 view. Pairs face each
    # other across a shared channel (MY on the west, R0 on the east) and the
    # fifth sits at the east edge facing a channel of its own. The channels
    # take up what the core width leaves, so the row is flush with both core
    # edges and leaves no short rows beside it.
    set srams [instances_of $sram_name]
    if {[llength $srams] != 5} {
      error "expected 5 SRAMs in otl_lane, found [llength $srams]"
    }
    set channel [expr {($core_x1 - $core_x0 - 5 * $sram_width) / 3}]

    # The readers and the output register sit between the SRAM row and the
    # north pins. They are the cone from the SRAM read data up to and
    # including the first registers, and their area sets how far below the
    # north edge the row goes.
    set reader_area 0.0
    set visited [dict create]
    set frontier {}
    foreach sram $srams {
      foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {![$sink isInputSignal] || [dict exists $visited [$inst getName]]} {
            continue
          }
          dict set visited [$inst getName] 1
          set master [$inst getMaster]
          set reader_area [expr {$reader_area + [um [$master getWidth]] * [um [$master getHeight]]}]
          if {[$master isSequential] || [$master isBlock]} {
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
    set reader_depth [step_up [expr {$reader_area / ($core_x1 - $core_x0) / $lane_utilization + $sram_keepout}] 0.27]
    set sram_y [expr {$core_y1 - $reader_depth - $sram_height}]

    set slots {{MY 0 0} {R0 1 1} {MY 2 1} {R0 3 2} {R0 4 3}}
    foreach sram $srams slot $slots {
      lassign $slot orientation srams_west channels_west
      set x [expr {$core_x0 + $srams_west * $sram_width + $channels_west * $channel}]
      place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
      $sram setPlacementStatus FIRM
    }
    puts [format "SRAM row at y %.3f um, channels %.3f um, reader area %.1f um2" $sram_y $channel $reader_area]

    cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $sram_keepout

    # PINS

    # SerDes pins in the middle of the south edge, bit 39 westmost, so that
    # the clock-crossing FIFO sits between them and the aligners.
    set serdes_pins [group_pins {rx_data* rx_valid rx_los rx_rst_n rx_clk}]
    set serdes_pins [concat [lreverse [lrange $serdes_pins 0 39]] [lrange $serdes_pins 40 end]]
    set middle [expr {$width / 2}]
    set span [expr {0.48 * [llength $serdes_pins] / 2}]
    spread_pins $serdes_pins south [expr {$middle - $span}] [expr {$middle + $span}] M5

    # Read command, status and scan on the west half of the north edge, the
    # clock in the middle and the slices on the east half, toward the crossbar.
    set control_pins [group_pins {rst_n gate_en rd_en rd_addr* rd_pos* in_frame* lane_id* avail* overrun* fas_error* llm_mismatch* fifo_overflow scan_en scan_in* scan_out*}]
    spread_pins $control_pins north $core_x0 [expr {$middle - 1.0}] M5
    edge_pin clk north $middle M5
    spread_pins [group_pins slice_data*] north [expr {$middle + 1.0}] $core_x1 M5
  }

  otl_xbar {
    cut_rows

    # PINS

    set lane_bits [expr {[llength [group_pins stream_data*]] / 4}]
    set stream_pins [group_pins stream_data*]

    # Output stream on the east edge, on the die edge of the top.
    spread_pins [group_pins {out_data* out_valid out_sof}] east $core_y0 $core_y1 {M4 M6}

    # Lanes 2 and 3 arrive from below.
    spread_pins [lrange $stream_pins [expr {2 * $lane_bits}] end] south $core_x0 $core_x1 M5

    # Lanes 0 and 1 arrive along the top region from the west, with the row
    # command, the lane map and scan above them where the top's own logic is.
    set split [expr {$core_y0 + 0.65 * ($core_y1 - $core_y0)}]
    spread_pins [lrange $stream_pins 0 [expr {2 * $lane_bits - 1}]] west $core_y0 [expr {$split - 0.5}] {M4 M6}
    edge_pin clk west $split M4
    set control_pins [group_pins {rst_n gate_en row_start row_rot* row_sof lane_map* scan_en scan_in* scan_out*}]
    spread_pins $control_pins west [expr {$split + 0.5}] $core_y1 {M4 M6}
  }

  otlrx {
    # PARTITIONS

    # Lanes 0 to 3 abut the south core edge west to east, all R0, and the
    # crossbar takes the north-east corner.
    set lanes [instances_of otl_lane]
    set xbar [lindex [instances_of otl_xbar] 0]
    foreach part [list [lindex $lanes 0] $xbar] {
      set master [$part getMaster]
      set expected [dict get $sizes [$master getName]]
      set found [list [um [$master getWidth]] [um [$master getHeight]]]
      if {abs([lindex $found 0] - [lindex $expected 0]) > 0.001 || abs([lindex $found 1] - [lindex $expected 1]) > 0.001} {
        error "[$master getName] abstract is $found um, the outline gives $expected um: rebuild the partition"
      }
    }

    # Partition pins sit on the M5 tracks (0.048 um) and the crossbar's side
    # pins on both the M4 and M6 tracks (0.192 um), so the crossbar is moved
    # down and west onto that grid.
    set x $core_x0
    set lane_y [expr {$core_y0 + $port_rows * 0.27}]
    foreach lane $lanes {
      place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
      $lane setPlacementStatus FIRM
      set x [expr {$x + $lane_width + $lane_gap}]
    }
    set xbar_x [expr {floor(($core_x1 - $east_column - $xbar_width) / 0.048 + 1e-6) * 0.048}]
    set xbar_y [expr {floor(($core_y1 - $xbar_height) / 0.192 + 1e-6) * 0.192}]
    place_macro -macro_name [$xbar getName] -location [list $xbar_x $xbar_y] -orientation R0 -exact
    $xbar setPlacementStatus FIRM
    set lane_top [expr {$lane_y + $lane_height}]
    puts [format "lanes at y %.3f um, crossbar at %.3f %.3f um, channel %.3f um" \
      $lane_y $xbar_x $xbar_y [expr {$xbar_y - $lane_top}]]

    # The channel between the lanes and the crossbar keeps the rows between
    # the partitions' grid halos (1.08 um from each), for the repeaters of
    # the nets that run along it: lane 3's north-edge outputs under the
    # crossbar, the rx_los nets that cross a lane, and the nets round the
    # crossbar. Without them the resizer's repeaters on those nets were
    # legalized into the port rows under the lanes, up to 98 um from their
    # nets (324 ps of slew at SS). The M6 strap pair that crosses the channel
    # and the M5 straps that reach its rails from it feed these rows; place
    # keeps the placer's logic out of them. The port rows under the lanes keep
    # their full width.
    # The lowest row that the halo leaves is dropped too: its bottom rail lies
    # on the halo's edge, where the M5 straps end short of it, and it hung on
    # M1 alone under the crossbar (8 mV of drop on VDD).
    set partition_halo 1.08
    cut_rows -halo_width_x $partition_halo -halo_width_y 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set low [um [$box yMin]]
      set high [um [$box yMax]]
      if {($high > $lane_top && $low < $lane_top + $partition_halo + 0.27 - 1e-6)
          || ($high > $xbar_y - $partition_halo + 1e-6 && $low < $xbar_y)
          || ($high > $lane_y - 0.54 && $low < $lane_y)} {
        odb::dbRow_destroy $row
      }
    }

    # PINS

    # Every SerDes pin sits straight below the lane pin it feeds, and every
    # output pin straight east of the crossbar pin that drives it.
    proc align_to_partition {inst edge} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
          continue
        }
        set box [$iterm getBBox]
        set inst_box [$inst getBBox]
        switch $edge {
          south {set on_edge [expr {[$box yMin] == [$inst_box yMin]}]}
          east  {set on_edge [expr {[$box xMax] == [$inst_box xMax]}]}
        }
        if {!$on_edge} {
          continue
        }
        set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$pin_shape getTechLayer]
        foreach bterm [$net getBTerms] {
          if {$edge eq "south"} {
            edge_pin [$bterm getName] south [um [expr {([$box xMin] + [$box xMax]) / 2}]] [$layer getName]
          } else {
            edge_pin [$bterm getName] east [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]
          }
        }
      }
    }
    foreach lane $lanes {
      align_to_partition $lane south
    }
    align_to_partition $xbar east

    # Management stream and resets on the north edge west of the crossbar,
    # with the clock at the middle of the die, and scan on the west edge.
    set middle [expr {$width / 2}]
    set xbar_west [um [[$xbar getBBox] xMin]]
    edge_pin clk north $middle M5
    spread_pins [group_pins {rst_n mgmt_in_*}] north [expr {$middle - 40.0}] [expr {$middle - 1.0}] M5
    spread_pins [group_pins mgmt_out_*] north [expr {$middle + 1.0}] [expr {min($middle + 40.0, $xbar_west - 2.0)}] M5
    spread_pins [group_pins {scan_en scan_in* scan_out*}] west [expr {$lane_top + $xbar_channel}] $core_y1 {M4 M6}
  }
}

# START UTILIZATION

# Everything without rows (macros, channels, keep-outs) counts as used.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {($netlist_area + $core_area - $row_area) / $core_area}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
odb::dbDoubleProperty_create $block row_utilization [expr {$netlist_area / $row_area}]
puts [format "START UTILIZATION %s: %.1f%% of the core, %.1f%% of the rows, cells %.1f um2" \
  $level [expr {100 * $start_utilization}] [expr {100 * $netlist_area / $row_area}] $netlist_area]

write_db $out_dir/2_floorplan.odb
