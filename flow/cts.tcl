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

# Ungated leaves of a tree: buffers on a path of buffers from the port whose own net reaches only
# flip-flop clock pins, so a buffer that feeds a clock gate is not one. Each comes with the net that drives it.
proc ungated_leaves {port} {
  set leaves {}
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
      set registers_only 1
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && (![$load_master isSequential] || [string match *lgcp* [$load_master getName]])} {
          set registers_only 0
        }
      }
      if {$registers_only} {
        lappend leaves [list $inst $net]
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each SRAM clock pin gets a buffer of the leaf's size, driven by the net above the nearest ungated leaf
# that has room for one more load, so it sees the registers' latency.
set sram_table {}
foreach entry $sram_clocks {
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

  # the buffer stands 20 um off the pin edge, outside the halo's cut rows
  lassign [center [[$iterm getInst] getBBox]] macro_x macro_y
  set offset [expr {$pin_y < $macro_y ? -20.0 : 20.0}]
  set name [[$iterm getInst] getName]
  set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location [list $pin_x [expr {$pin_y + $offset}]] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  lappend sram_table [format "%-70s %-20s %8.1f um" $name [$leaf getName] $best_distance]
}

estimate_parasitics -placement
reload_constraints

# Limits, then setup, then hold with margin. The SRAM inputs keep 0.1 ns beyond the rest, which hold into
# IHP's SRAMs has needed to pass at sign-off.
repair_design
repair_timing -setup -setup_margin 0.1
repair_design
set srams [lmap entry $sram_clocks {sta::db_to_sta_inst [[lindex $entry 0] getInst]}]
set_path_margin -hold -to $srams 0.1
repair_timing -hold -hold_margin 0.03
unset_path_exceptions -hold -to $srams

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Reports
set channel [open $reports/cts_sram_clocks.txt w]
puts $channel [join $sram_table \n]
close $channel
report_cts -out_file $reports/cts_tree.txt
report_stage cts
report_design_area > $reports/cts_area.txt

save_stage 4_cts
