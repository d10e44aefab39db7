source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set out_dir build/$level
set started [clock seconds]

read_db $out_dir/2_pdn.odb
read_kit_libraries SS
if {$level eq "otlrx"} {
  foreach part {otl_lane otl_xbar} {
    read_liberty -corner SS build/$part/${part}_SS.lib
  }
}
# A constraint that matches nothing stops the run, since it would leave its
# paths at the default and pass unnoticed.
utl::redirectStringBegin
read_sdc flow/sdc/${level}_func.sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "flow/sdc/${level}_func.sdc names objects that do not exist"
}
set_kit_layer_rc
set_dont_use $dont_use_cells

set max_layer [dict get $max_routing_layer $level]
set_routing_layers -signal $min_routing_layer-$max_layer -clock $min_clock_layer-$max_layer

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Boxes as {x0 y0 x1 y1} in database units.
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# CONSTRAINTS

# A partition's scan inputs end paths only from the top's scan ports, which
# functional mode leaves untimed. Any other unconstrained endpoint stops the run.
utl::redirectStringBegin
set setup_clean [check_setup -unconstrained_endpoints -verbose]
set setup_text [utl::redirectStringEnd]
puts -nonewline $setup_text
if {!$setup_clean} {
  if {![regexp {There are ([0-9]+) unconstrained endpoints} $setup_text -> unconstrained]} {
    error "check_setup failed in $level without a count of unconstrained endpoints"
  }
  set listed 0
  foreach line [split $setup_text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    incr listed
    set inst_name [file dirname $endpoint]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || ![string match {scan_in\[*\]} [file tail $endpoint]]} {
      error "unconstrained endpoint $endpoint in $level"
    }
  }
  if {$listed != $unconstrained} {
    error "check_setup listed $listed of $unconstrained unconstrained endpoints in $level"
  }
}

# TAPS AND TIES

# Rows were cut around macros in the floorplan, so the taps add no halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_lo_cell 0]/[lindex $tie_lo_cell 1]]
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_hi_cell 0]/[lindex $tie_hi_cell 1]]

# SCAN FLOPS

if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# GLOBAL PLACEMENT

# The placer sees the synthesis buffers as delay it cannot move, so they go
# before timing-driven placement and the resizer puts back what the wires need.
remove_buffers
buffer_ports -inputs -outputs

if {$level eq "otlrx"} {
  source flow/top_ports.tcl
}

# The top's partitions, as boxes in database units.
if {$level eq "otlrx"} {
  set core [$block getCoreArea]
  set lane_bottom [$core yMax]
  set lane_top [$core yMin]
  set xbar_west [$core xMax]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "otl_lane"} {
      set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
      set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
    } elseif {$master_name eq "otl_xbar"} {
      set xbar_west [[$inst getBBox] xMin]
      set xbar_east [[$inst getBBox] xMax]
      set xbar_south [[$inst getBBox] yMin]
    }
  }
  # The first and last rows of the channel between the lanes and the
  # crossbar, clear of both grid halos (flow/floorplan.tcl).
  set channel_low [expr {$lane_top + 1350}]
  set channel_high [expr {$xbar_south - 1080}]
}

# The channel's rows are for repeaters on the nets that run along it, so the
# placer's logic stays out of them: the channel is blocked while the cells are
# spread, and open to the resizer and the legalizer after.
if {$level eq "otlrx"} {
  set channel_blockage [odb::dbBlockage_create $block [$core xMin] $channel_low [$core xMax] $channel_high]
}
set row_utilization [odb::dbDoubleProperty_find $block row_utilization]
set density [expr {min(0.70, [$row_utilization getValue] + 0.20)}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
if {$level eq "otlrx"} {
  odb::dbBlockage_destroy $channel_blockage
}

# PORT BUFFERS BESIDE THEIR PINS

# Each buffer between a port and the logic or a partition pin goes to the
# core edge next to its pin, for the legalizer to settle. At the top the
# SerDes and output stream buffers then sit in the port rows beside the
# partition pins they feed or leave.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port buffers moved beside their pins $moved"

# TOP RESET REGISTERS

# Each partition's reset register and the cells after it go beside the
# partition's rst_n pin, where its input budget counts from: a lane's in the
# channel row straight above its pin, the crossbar's west of its pin. The
# placer put lane 0's 71 um away (224 ps against 200 ps in flat timing), and
# lane 3's, kept west of the crossbar, ran 46 um to its pin (200.0 ps).
if {$level eq "otlrx"} {
  set reset_registers {}
  set reset_moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm rst_n]
    set chain {}
    set net [$pin getNet]
    set register ""
    while {$register eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "[$inst getName]/rst_n does not come from a register"
      }
      set driver_master [[$driver getMaster] getName]
      if {[string match {SDF*} $driver_master] || [string match {DFF*} $driver_master]} {
        set register $driver
      } elseif {[string match BUF* $driver_master] || [string match INV* $driver_master]} {
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      } else {
        error "[$inst getName]/rst_n passes [$driver getName] ($driver_master) before its register"
      }
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] getName] eq "otl_lane"} {
      set y [expr {$channel_low + 300}]
    } else {
      set x [expr {$x - 3000}]
    }
    foreach cell [concat [list $register] [lreverse $chain]] {
      $cell setLocation $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    lappend reset_registers $register [expr {[llength $chain] ? [lindex $chain end] : $inst}]
    incr reset_moved
  }
  puts "partition reset registers moved beside their pins $reset_moved"
}

# SCAN CHAINS

if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# RESET REGISTER LOADS

# A partition's reset register also feeds top logic and the next flop of its
# scan chain, up to 53 um away. Those loads go behind one buffer beside the
# register, so that the register drives only its path to the partition pin
# (lane 0: 11.0 fF and 111 ps from the clock, against 2.8 fF and 74 ps at
# lane 1).
if {$level eq "otlrx"} {
  set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set split 0
  foreach {register first} $reset_registers {
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set others {}
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load getInst] ne $first} {
          lappend others $load
        }
      }
      if {[llength $others] == 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set buffer [odb::dbInst_create $block $split_master "reset_split_$split"]
      set split_net [odb::dbNet_create $block "reset_split_net_$split"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $split_net
      foreach load $others {
        $load disconnect
        $load connect $split_net
      }
      lassign [$register getLocation] x y
      $buffer setLocation [expr {$x - [$split_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts "reset register loads split off $split"
}

# REPAIR AND LEGALIZE

# Parasitics are estimated only now, since the stitch edits the netlist.
# The top's long nets run on M2 and M3 for half their length once routed
# (51% of its wire), and buses from lane 0 of 115 to 129 um between two
# BUFx3 read 225 to 245 ps of slew at SS against an estimate under 170 ps,
# so the top puts a repeater at least every 80 um.
estimate_parasitics -placement
if {$level eq "otlrx"} {
  repair_design -max_wire_length 80
} else {
  repair_design
}
detailed_placement
check_placement -verbose

# REPEATERS UNDER THE LANES AND BESIDE THE CROSSBAR

# Repeaters on nets from the lanes' north-edge pins found no row within the
# legalizer's reach and were put into the port rows under the lanes, up to
# 98 um from their pins, so those nets ran round the lane (453 ps of slew on
# lane 3's scan outputs). Every cell there that serves neither a port nor a
# lane's south-edge pin goes up to the channel row above its lane.
# The column east of the crossbar is for the output port buffers. The top
# routes only M7 over the crossbar, which runs north to south, so a net from
# the crossbar's east side to the top band goes down the column, along the
# channel and up again, about twice the length that the resizer sees. The
# frame gate on the crossbar's out_valid and out_sof pins was put in the
# column once, with its output 136 um from its flop (301 ps of slew at SS),
# and west of the crossbar once, with its inputs 113 um from their pins
# (324 ps). Every cell in the column on no port net, and every cell that the
# crossbar's east-edge pins drive other than a port buffer, goes to the
# channel's top row at the crossbar's east end. Its nets then run along the
# channel, as the resizer sees them, and the channel's rows take their
# repeaters.
if {$level eq "otlrx"} {
  set xbar_inst ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "otl_xbar"} {
      set xbar_inst $inst
    }
  }
  set east_readers [dict create]
  foreach iterm [$xbar_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getBBox] xMax] != $xbar_east} {
      continue
    }
    foreach load [$net getITerms] {
      set reader [$load getInst]
      if {$reader eq $xbar_inst} {
        continue
      }
      set out_net ""
      foreach pin [$reader getITerms] {
        if {[$pin isOutputSignal]} {
          set out_net [$pin getNet]
        }
      }
      if {$out_net eq "" || $out_net eq "NULL" || [llength [$out_net getBTerms]] == 0} {
        dict set east_readers [$reader getName] 1
      }
    }
  }
  set sunk 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {![dict exists $east_readers [$inst getName]]} {
      if {[[$inst getBBox] xMin] < $xbar_east} {
        continue
      }
      set on_port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
          set on_port 1
        }
      }
      if {$on_port} {
        continue
      }
    }
    $inst setLocation [expr {$xbar_east - [$master getWidth]}] [expr {$channel_high - 300}]
    incr sunk
  }
  puts "cells moved to the channel's east end $sunk"

  set lifted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getBBox] yMax] > $lane_bottom} {
      continue
    }
    set serves_south 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set serves_south 1
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock] && [[$other getBBox] yMin] < $lane_bottom + 1000} {
          set serves_south 1
        }
      }
    }
    if {$serves_south} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$channel_low + 300}]
    incr lifted
  }
  puts "repeaters lifted out of the rows under the lanes $lifted"
  detailed_placement
  check_placement -verbose
}
global_connect
estimate_parasitics -placement

# LEGAL MACROS AND SUPPLIES

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    error "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap_area [inst_box $inst] [inst_box $other]] > 0} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}

# TIMING

# The stitch frees scan_en so that repair buffers it. Functional timing holds
# it at 0 again, as the SDC of mode func does.
set_case_analysis 0 [get_ports scan_en]

file mkdir $out_dir/reports
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out_dir/reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/3_place_drv.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# STATIC IR DROP

# An estimate for the grid only: SS supply, default switching activity, each
# SRAM at 2 mW and each partition at the power that its own placement
# reported. Sign-off judges the drop with the workload's activity.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
if {$level eq "otlrx"} {
  # M8 and M9 have no resistance in the platform, so give them the
  # extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $sram_name} {
    set inst_mw 2.0
  } else {
    set source [open build/$master_name/3_place.json]
    regexp {"power_mw": ([0-9.]+)} [read $source] -> inst_mw
    close $source
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$inst_mw * 1e-3}]
}
set ir_drop 0.0
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net
  set psm_text [utl::redirectStringEnd]
  puts -nonewline $psm_text
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $psm_text -> power_w]
      || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+) V} $psm_text -> drop]} {
    error "no IR drop reported for $net"
  }
  set ir_drop [expr {max($ir_drop, $drop / $supply * 100)}]
}
set power_mw [expr {$power_w * 1e3}]
puts [format "static IR drop %.2f%% of %.2f V at %.1f mW" $ir_drop $supply $power_mw]

# FLOORPLAN RECORD

# What the floorplan check holds the placed design to, as JSON.
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc number {value} {
  return [format %.3f $value]
}

set core [$block getCoreArea]
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Distance from a macro side to the nearest row beside it ("clear", none when
# no row faces that side) and to the nearest macro or core edge ("open", with
# "to" naming which).
proc side_space {box side} {
  lassign $box x0 y0 x1 y1
  set core $::core
  switch $side {
    west  {set open [expr {$x0 - [$core xMin]}]}
    east  {set open [expr {[$core xMax] - $x1}]}
    south {set open [expr {$y0 - [$core yMin]}]}
    north {set open [expr {[$core yMax] - $y1}]}
  }
  set facing_kind edge
  set clear ""
  set obstacles {}
  foreach row $::rows {
    lappend obstacles [list row $row]
  }
  foreach inst $::macros {
    lappend obstacles [list macro [inst_box $inst]]
  }
  foreach obstacle $obstacles {
    lassign $obstacle kind other
    lassign $other ox0 oy0 ox1 oy1
    if {$side eq "west" || $side eq "east"} {
      set facing [expr {$oy0 < $y1 && $oy1 > $y0}]
    } else {
      set facing [expr {$ox0 < $x1 && $ox1 > $x0}]
    }
    if {!$facing} {
      continue
    }
    switch $side {
      west  {set gap [expr {$x0 - $ox1}]}
      east  {set gap [expr {$ox0 - $x1}]}
      south {set gap [expr {$y0 - $oy1}]}
      north {set gap [expr {$oy0 - $y1}]}
    }
    if {$gap < 0} {
      continue
    }
    if {$kind eq "row"} {
      if {$clear eq "" || $gap < $clear} {
        set clear $gap
      }
    } elseif {$gap < $open} {
      set open $gap
      set facing_kind macro
    }
  }
  set clear_text [expr {$clear eq "" ? "null" : [number [um $clear]]}]
  return "[quoted $side]: {\"clear\": $clear_text, \"open\": [number [um $open]], \"to\": [quoted $facing_kind]}"
}

set macro_records {}
foreach inst $macros {
  set box [inst_box $inst]
  set sides {}
  foreach side {west east south north} {
    lappend sides [side_space $box $side]
  }
  set inside 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [overlap_area [inst_box $other] $box] > 0} {
      incr inside
    }
  }
  lassign $box x0 y0 x1 y1
  lappend macro_records [format {{"name": %s, "master": %s, "orientation": %s, "box": [%s, %s, %s, %s], "cells_inside": %d, "space": {%s}}} \
    [quoted [$inst getName]] [quoted [[$inst getMaster] getName]] [quoted [$inst getOrient]] \
    [number [um $x0]] [number [um $y0]] [number [um $x1]] [number [um $y1]] \
    $inside [join $sides ", "]]
}

set pin_records {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      lappend pin_records [format {{"name": %s, "use": %s, "side": %s, "layer": %s}} \
        [quoted [$bterm getName]] [quoted [$bterm getSigType]] [quoted $side] [quoted [[$box getTechLayer] getName]]]
    }
  }
}

set supply_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}

# Chains are traced in the placed netlist, from each scan input through the
# SI pins to a scan output, passing buffers and inverters. A chain that runs
# into a partition is that partition's to check. The domain of a flop is the
# clock port that its clock pin traces back to.
proc driver_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}
proc clock_domain {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [set iterm [driver_input [$driver getInst]]] eq ""} {
      return "none"
    }
  }
  return "none"
}
proc next_in_chain {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [$sink isInputSignal]} {
        if {[string match scan_in* [[$sink getMTerm] getName]]} {
          return [list partition "[$inst getName]/[[$sink getMTerm] getName]"]
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      } elseif {[$sink isInputSignal] && ([string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return {}
}
set chain_records {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set flops 0
  set domains [dict create]
  set scan_out ""
  set into ""
  set net [$bterm getNet]
  while {1} {
    lassign [next_in_chain $net] kind target
    if {$kind eq "flop"} {
      incr flops
      dict set domains [clock_domain $target] 1
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL" || $flops > 100000} {
        break
      }
    } else {
      if {$kind eq "port"} {
        set scan_out $target
      } elseif {$kind eq "partition"} {
        set into $target
      }
      break
    }
  }
  if {$flops == 0 && $scan_out eq "" && $into eq ""} {
    continue
  }
  lappend chain_records [format {{"scan_in": %s, "flops": %d, "domains": [%s], "scan_out": %s, "into": %s}} \
    [quoted [$bterm getName]] $flops [join [lmap domain [dict keys $domains] {quoted $domain}] ", "] \
    [quoted $scan_out] [quoted $into]]
}

set record [open $out_dir/3_place.json w]
puts $record "{"
puts $record "  \"level\": [quoted $level],"
puts $record "  \"die\": \[[number [um [$die dx]]], [number [um [$die dy]]]\],"
puts $record "  \"core\": \[[number [um [$core xMin]]], [number [um [$core yMin]]], [number [um [$core xMax]]], [number [um [$core yMax]]]\],"
puts $record "  \"start_utilization\": [number [[odb::dbDoubleProperty_find $block start_utilization] getValue]],"
puts $record "  \"utilization\": [number [expr {($cell_area + $core_area - $row_area) / $core_area}]],"
puts $record "  \"row_utilization\": [number [expr {$cell_area / $row_area}]],"
puts $record "  \"signal_layers\": \[[quoted $min_routing_layer], [quoted $max_layer]\],"
puts $record "  \"supply_layers\": \[[join [lmap layer [lsort [dict keys $supply_layers]] {quoted $layer}] ", "]\],"
puts $record "  \"wns_ps\": [number $wns],"
puts $record "  \"tns_ps\": [number $tns],"
puts $record "  \"power_mw\": [number $power_mw],"
puts $record "  \"ir_drop_pct\": [number $ir_drop],"
puts $record "  \"run_seconds\": [expr {[clock seconds] - $started}],"
puts $record "  \"scan_chains\": \[\n    [join $chain_records ",\n    "]\n  \],"
puts $record "  \"macros\": \[\n    [join $macro_records ",\n    "]\n  \],"
puts $record "  \"pins\": \[\n    [join $pin_records ",\n    "]\n  \]"
puts $record "}"
close $record

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
