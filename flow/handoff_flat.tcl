set root [pwd]
set mode $::env(MODE)
set corner $::env(CORNER)
set work_dir build/handoff/work/otlrx
if {[info exists ::env(WORK_DIR)]} {
  set work_dir $::env(WORK_DIR)
}
set out [file normalize $work_dir/flat/${mode}_$corner]
file mkdir $out

# SESSION SETTINGS
# The variables that the flat timing script reads. Clock figures are taken
# in every session, and the partition budgets are left to the own check.
set stage final
set netlists {}
foreach level {otlrx otl_lane otl_xbar} {
  lappend netlists [file normalize build/$level/6_final.v]
}
set spefs [list top [file normalize build/otlrx/6_final.spef]]
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend spefs $instance [file normalize build/otl_lane/6_final.spef]
}
lappend spefs u_xbar [file normalize build/otl_xbar/6_final.spef]
set clock_ports {otl_lane {clk rx_clk} otl_xbar {clk}}
set measure_clocks 1
set measure_budgets 0
set measure_minimums 0

foreach name {summary.rpt setup_paths.rpt hold_paths.rpt excerpt.rpt} {
  file delete $out/$name
}
cd $out
source $root/tests/flat/flat.tcl
cd $root

# EXCERPT
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set summary [split [string trimright [read_text $out/summary.rpt]] "\n"]
if {[lindex $summary end] ne "done"} {
  error "$out/summary.rpt ends before its last section"
}

set groups {}
set clocks {}
foreach line $summary {
  if {[regexp {^group (setup|hold) (\S+) wns_ps (\S+) tns_ps (\S+) violations (\d+)$} $line -> check group wns tns count]} {
    dict set groups $group $check [list $wns $tns $count]
  } elseif {[regexp {^group (setup|hold) (\S+) none$} $line -> check group]} {
    dict set groups $group $check {- - -}
  } elseif {[regexp {^clock (\S+) pins (\d+) flops (\d+) insertion_ps (\S+) at (\S+) skew_ps (\S+) from \S+ to \S+$} \
               $line -> clock pins flops insertion at skew]} {
    dict set clocks $clock [list $flops [expr {$pins - $flops}] $skew $insertion $at]
  }
}
if {![dict exists $clocks clk]} {
  error "$out/summary.rpt has no figures for clk"
}

# A path report holds one block per path, each opening with its startpoint.
proc worst_paths {path count} {
  set blocks {}
  set block {}
  foreach line [split [read_text $path] "\n"] {
    if {[string match "Startpoint:*" $line] && [llength $block]} {
      lappend blocks [join $block "\n"]
      set block {}
    }
    if {[llength $block] || [string match "Startpoint:*" $line]} {
      lappend block $line
    }
  }
  if {[llength $block]} {
    lappend blocks [join $block "\n"]
  }
  return [lrange $blocks 0 [expr {$count - 1}]]
}

set path_count 5
set excerpt [open $out/excerpt.rpt w]
puts $excerpt "SESSION $mode $corner"
puts $excerpt ""
puts $excerpt [format "%-14s %12s %12s %8s %12s %12s %8s" "path group" "setup wns" "setup tns" "fails" "hold wns" "hold tns" "fails"]
dict for {group checks} $groups {
  set cells [list $group]
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      lappend cells {*}[dict get $checks $check]
    } else {
      lappend cells - - -
    }
  }
  puts $excerpt [format "%-14s %12s %12s %8s %12s %12s %8s" {*}$cells]
}
puts $excerpt ""
puts $excerpt [format "%-8s %6s %9s %8s %13s  %s" clock flops "SRAM pins" "skew" "insertion" "latest pin"]
dict for {clock figures} $clocks {
  puts $excerpt [format "%-8s %6s %9s %8s %13s  %s" $clock {*}$figures]
}
puts $excerpt "Slack, skew and insertion in ps."
foreach check {setup hold} {
  set paths [worst_paths $out/${check}_paths.rpt $path_count]
  puts $excerpt ""
  puts $excerpt "WORST $check PATHS ($mode $corner, [llength $paths] shown)"
  foreach path $paths {
    puts $excerpt ""
    puts $excerpt [string trimright $path]
  }
}
close $excerpt
