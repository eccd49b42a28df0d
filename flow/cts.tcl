# Clock trees and timing repair behind them

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl

read_db $results/3_clone.odb
load_layer_settings
set_extraction_rules_file $extraction_rules
load_scenes

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder gives the SRAMs a branch of their own that reaches them well ahead of the registers,
# which neither the read path's budget nor the hold margin at their inputs assumes. Their clock pins are
# taken off before the tree and hung on its register branches afterwards.
set sram_count 0
foreach inst [$block getInsts] {
  incr sram_count [[$inst getMaster] isBlock]
}
set sram_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $sram_clocks] != $sram_count} {
  error "found [llength $sram_clocks] clock pins on $sram_count SRAMs"
}

# Clock gates at the head of their groups: each gate moves to the centre of the flip-flops that it clocks,
# so that the tree below it starts among them, and is then legalized with everything else.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  incr gate_count
}
detailed_placement
puts "clock gates placed among their flip-flops: $gate_count"

# Trees of buffers alone, with leaf clusters within the fanout limit of 8 and skew bounded, so the builder
# spends none on timing. Only the root level gets the double spacing rule: on the levels below, it took the
# last Metal2 track beside the pin edge of tile SRAM 1.2 and left the global route one track short.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_slew 0.15 -no_inverters -apply_ndr root_only

# Root buffers beside the clock pins, for a port that feeds the tree's first level directly
foreach port {pix_clk ahb_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] > 1} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 20.0}]
    insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name ${port}_root -net_name ${port}_root
  }
}

# Buffers of a tree: those on a path of buffers from the port, each with the net that drives it and its own.
# A net behind a clock gate is not walked.
proc tree_buffers {port} {
  set buffers {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      lappend buffers [list $inst $net $output]
      lappend pending $output
    }
  }
  return $buffers
}

# Ungated leaves of a tree: buffers whose own net reaches only flip-flop clock pins, so a buffer that feeds a
# clock gate is not one. Each comes with the net that drives it.
proc ungated_leaves {port} {
  set leaves {}
  foreach buffer [tree_buffers $port] {
    lassign $buffer inst input output
    set registers_only 1
    foreach load [$output getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && (![$load_master isSequential] || [string match *lgcp* [$load_master getName]])} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend leaves [list $inst $input]
    }
  }
  return $leaves
}

proc center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tree nets of a clock that a new load may join: buffer outputs with room under the fanout limit. Each comes
# with its driving buffer.
proc tree_taps {port} {
  set taps {}
  foreach buffer [tree_buffers $port] {
    lassign $buffer inst input output
    if {[llength [$output getITerms]] <= 8} {
      lappend taps [list $inst $output]
    }
  }
  return $taps
}

# Tile SRAM clock lead
# The 1024x64's clock-to-data time, 7.65 to 7.80 ns at the slow corner with the late derate, leaves the
# capture registers no room at 8 ns when both are clocked together. The six tile SRAMs are therefore clocked
# ahead of their capture registers by a branch of their own: a trunk buffer in the middle of the read channel
# and a buffer beside each SRAM clock pin, driven from the tree net whose arrival plus the branch comes
# nearest to that lead. The SRAM inputs have over 5 ns of setup slack to give, and the SRAM's clock-to-data
# time of 2.67 ns at the fast corner keeps hold at the capture registers for any lead below about 2.5 ns.
# The aim leaves room for routing, which has moved the SRAM clocks about 0.1 ns later than placement
# estimates.
set tile_lead 0.95
set tile_lead_range {0.6 1.25}
set branch_delay 0.4
set branch_wire_delay 0.0002

reload_constraints
estimate_parasitics -placement
set tile_pins {}
set other_srams {}
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  if {[string match *1024x64* [[[$iterm getInst] getMaster] getName]]} {
    lappend tile_pins $iterm
  } else {
    lappend other_srams $entry
  }
}

# Aim for the SRAM clock pins, and the middle of the channel where the trunk stands
set aim 0.0
set sum_x 0.0
set sum_y 0.0
foreach iterm $tile_pins {
  set aim [expr {$aim + [capture_arrival [$iterm getInst]] - $tile_lead}]
  lassign [center [$iterm getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $tile_pins]
set aim [expr {$aim / $count}]
set trunk_x [expr {$sum_x / $count}]
set trunk_y [expr {$sum_y / $count}]

# Candidate taps with their arrival and place, taken before the branch joins the tree
set taps {}
foreach tap [tree_taps pix_clk] {
  lassign $tap driver tap_net
  lassign [center [$driver getBBox]] x y
  lappend taps [list $driver $tap_net [get_property [sta::db_to_sta_pin [$driver findITerm X]] arrival_max_rise] $x $y]
}
set channel [open $reports/cts_clock_taps.txt w]
foreach tap [lsort -real -index 2 $taps] {
  lassign $tap driver tap_net arrival x y
  puts $channel [format "%-40s %6.3f ns  loads %d  at %7.1f %7.1f" [$driver getName] $arrival \
    [expr {[llength [$tap_net getITerms]] - 1}] $x $y]
}
close $channel

# Tap with room whose arrival, a fixed delay and the wire to the trunk come nearest to the aim
proc nearest_tap {taps aim fixed_delay} {
  global branch_wire_delay trunk_x trunk_y
  set best {}
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap driver tap_net arrival x y
    if {[llength [$tap_net getITerms]] > 8} {
      continue
    }
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    set cost [expr {abs($arrival + $fixed_delay + $branch_wire_delay * $distance - $aim)}]
    if {$cost < $best_cost} {
      set best [concat $tap $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tree net of pix_clk has room for the tile SRAM branch"
  }
  return $best
}

# Branch on the first choice of tap
set tap [nearest_tap $taps $aim $branch_delay]
foreach iterm $tile_pins {
  $iterm connect [lindex $tap 1]
}
set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $tile_pins {sta::db_to_sta_pin $iterm}] \
  -location [list $trunk_x $trunk_y] -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
set leaves {}
foreach iterm $tile_pins {
  # each buffer stands 20 um off the pin edge, outside the halo's cut rows
  lassign [center [$iterm getBBox]] pin_x pin_y
  lassign [center [[$iterm getInst] getBBox]] macro_x macro_y
  set offset [expr {$pin_y < $macro_y ? -20.0 : 20.0}]
  lappend leaves [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location [list $pin_x [expr {$pin_y + $offset}]] -buffer_name sram_clock -net_name sram_clock]
}

# Tap chosen again by measuring the branch on each tap that lies at least 0.3 ns, the two buffers of the
# branch, below the aim, up to 16 of the best estimates. The estimate's wire delay alone has picked a tap
# 0.3 ns late, on a placement where the tree's root and its next level came out equally good by it. The tap
# kept is the one whose mean lead comes nearest to the aim with every lead inside the range.
proc branch_leads {pins} {
  set leads {}
  foreach iterm $pins {
    lappend leads [expr {[capture_arrival [$iterm getInst]] - [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return $leads
}
set input [[sta::sta_to_db_inst $trunk] findITerm A]
set measured {}
foreach candidate $taps {
  lassign $candidate driver tap_net arrival x y
  if {$arrival > $aim - 0.3} {
    continue
  }
  set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  lappend measured [list [expr {abs($arrival + $branch_delay + $branch_wire_delay * $distance - $aim)}] $candidate $distance]
}
set best {}
set best_cost 1e12
set channel [open $reports/cts_branch_taps.txt w]
foreach entry [lrange [lsort -real -index 0 $measured] 0 15] {
  lassign $entry estimate candidate distance
  set tap_net [lindex $candidate 1]
  $input disconnect
  if {[llength [$tap_net getITerms]] > 8} {
    $input connect [lindex $tap 1]
    continue
  }
  $input connect $tap_net
  estimate_parasitics -placement
  set leads [branch_leads $tile_pins]
  set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  set inside [expr {[tcl::mathfunc::min {*}$leads] >= [lindex $tile_lead_range 0]
    && [tcl::mathfunc::max {*}$leads] <= [lindex $tile_lead_range 1]}]
  set cost [expr {abs($mean - $tile_lead) + ($inside ? 0 : 10)}]
  puts $channel [format "%-40s %6.3f ns  leads %.3f to %.3f ns, mean %.3f" [[lindex $candidate 0] getName] \
    [lindex $candidate 2] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean]
  if {$cost < $best_cost} {
    set best [concat $candidate $distance]
    set best_cost $cost
  }
  $input disconnect
  $input connect [lindex $tap 1]
}
close $channel
if {$best ne ""} {
  set tap $best
  $input disconnect
  $input connect [lindex $tap 1]
}
set_dont_touch $trunk
foreach leaf $leaves {
  set_dont_touch $leaf
}
set sram_table {}
foreach iterm $tile_pins {
  lappend sram_table [list [$iterm getInst] "[[lindex $tap 0] getName] at [format %.3f [lindex $tap 2]] ns" [lindex $tap 5]]
}

# Each coefficient SRAM clock pin gets a buffer of the leaf's size, driven by the net above the nearest
# ungated leaf that has room for one more load, so it sees the registers' latency. Its read path has over
# 0.5 ns to spare at 8 ns.
foreach entry $other_srams {
  lassign $entry iterm net
  set port [[lindex [$net getBTerms] 0] getName]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best {}
  set best_distance 1e12
  foreach leaf [ungated_leaves $port] {
    lassign $leaf inst parent
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $port has room for [[$iterm getInst] getName]"
  }
  lassign $best leaf parent
  $iterm connect $parent

  lassign [center [[$iterm getInst] getBBox]] macro_x macro_y
  set offset [expr {$pin_y < $macro_y ? -20.0 : 20.0}]
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location [list $pin_x [expr {$pin_y + $offset}]] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  lappend sram_table [list [$iterm getInst] [$leaf getName] $best_distance]
}

# Lead of each SRAM's clock over its capture registers, as placed, which the tile SRAMs must keep
estimate_parasitics -placement
set lead_faults 0
set sram_lines {}
foreach row $sram_table {
  lassign $row sram driver distance
  set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
  set lead [expr {[capture_arrival $sram] - $arrival}]
  set line [format "%-64s %-40s %7.1f um  clock %.3f ns  lead %+.3f ns" [$sram getName] $driver $distance $arrival $lead]
  if {[string match *1024x64* [[$sram getMaster] getName]]
      && ($lead < [lindex $tile_lead_range 0] || $lead > [lindex $tile_lead_range 1])} {
    append line "  outside $tile_lead_range"
    incr lead_faults
  }
  lappend sram_lines $line
}
set channel [open $reports/cts_sram_clocks.txt w]
puts $channel [join $sram_lines \n]
close $channel
if {$lead_faults > 0} {
  error "$lead_faults tile SRAM clock leads outside $tile_lead_range ns, see $reports/cts_sram_clocks.txt"
}

estimate_parasitics -placement
reload_constraints

# Limits, then setup, then hold with margin. The SRAM inputs keep 0.1 ns beyond the rest, which hold into
# IHP's SRAMs has needed to pass at sign-off.
repair_limits {func 0 shift 1}
repair_timing -setup -setup_margin 0.1
repair_limits {func 0 shift 1}
set srams [lmap entry $sram_clocks {sta::db_to_sta_inst [[lindex $entry 0] getInst]}]
set_path_margin -hold -to $srams 0.1
repair_timing -hold -hold_margin 0.03
unset_path_exceptions -hold -to $srams

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Reports
report_cts -out_file $reports/cts_tree.txt
report_stage cts
report_design_area > $reports/cts_area.txt

save_stage 4_cts
