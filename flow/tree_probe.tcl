source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set level $::env(LEVEL)
set tree $::env(TREE)
set out_dir build/$level

open_built_stage $level 3_place {SS}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Left off both trees, so that the figures compare register clocks only.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}

# BUILDER'S TREE
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels -repair_clock_nets \
  -dont_use_dummy_load

# FIXED-DEPTH TREE
# Below the core clock gate, the one whose clock pin is on the clk port.
set summary "builder's tree"
if {$tree eq "fixed"} {
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  lassign [build_gate_tree [$gate findITerm GCLK] clkbuf_fixed 24 12 \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L] sinks leaves mids
  set summary "fixed tree below [$gate getName]: $sinks sinks, $leaves leaves, $mids mids"
}

# REPORT
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
set report [open $out_dir/reports/tree_probe_$tree.rpt w]
puts $report "$level, $summary, $buffers clock buffers, SS, placement parasitics"
close $report
report_clock_latency -clock clk -digits 1 >> $out_dir/reports/tree_probe_$tree.rpt

# Clock path of the latest register
set text [read [set file [open $out_dir/reports/tree_probe_$tree.rpt]]]
close $file
regexp {(\S+)/CLK\n-+\n} $text -> latest
report_checks -path_delay max -from [get_pins $latest/CLK] -format full_clock_expanded \
  -fields {fanout cap} -digits 1 >> $out_dir/reports/tree_probe_$tree.rpt
