# Placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

read_db $results/1_spares.odb
load_layer_settings
read_constraints

# SRAM read data goes straight into the capture registers. The SRAM views give their outputs a capacitance
# limit that no load meets, so repair would otherwise put a buffer on every read data net.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]

# The cells fill about a quarter of the free rows, so a target density above that lets the logic gather
# along its connections instead of spreading over the whole core.
set density 0.6
global_placement -timing_driven -density $density

# Chains by location, then placement again with the scan nets in. The constraints bound the scan ports only
# once they reach flip-flops, so they are read again and judged with the chains whole.
scan_stitch $reports/scan_chains.txt
read_constraints
check_constraints $reports/place_constraints.txt
global_placement -timing_driven -incremental -density $density

# Port buffers. Inputs held by case analysis get none from buffer_ports, so they are buffered by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  }
}

# Every input buffer is locked on the row beside its pin. Timing-driven placement had already buffered the
# pixel data inputs next to the lanes, which buffer_ports accepts, so those port nets ran 1.6 mm, and a buffer
# only moved back before legalization was pushed up to 470 um out of the crowded west end of the channel.
set taken {}
set rows [$block getRows]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Nearest free site: rows in order of their distance from the pin, then steps along the row
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    set outside_x [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) + $outside_x}] $row]
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate bound row
    if {$best != {} && $bound >= [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 40} {incr step} {
      set free 1
      foreach used $taken {
        lassign $used used_row used_x0 used_x1
        if {$used_row == [$box yMin] && $x < $used_x1 && $x + [$master getWidth] > $used_x0} {
          set free 0
        }
      }
      if {$free} {
        break
      }
      set x [expr {$x + (($pin_x < [$box xMin] + 1000000) ? 1 : -1) * 4 * $site}]
    }
    set cost [expr {$distance_y + abs($x - $pin_x)}]
    if {$free && $x >= [$box xMin] && $x + [$master getWidth] <= [$box xMax]
        && ($best == {} || $cost < [lindex $best 0])} {
      set best [list $cost $x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best cost x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus LOCKED
  set_dont_touch [get_cells [$buffer getName]]
  lappend taken [list $y $x [expr {$x + [$master getWidth]}]]
}

# Slew, capacitance and fanout, which also builds the scan enable and reset trees
repair_limits
global_connect

detailed_placement
improve_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_timing_summary $reports/place_timing.txt
report_design_area > $reports/place_area.txt

save_stage 2_place
