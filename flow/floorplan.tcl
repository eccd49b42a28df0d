# Floorplan and power grid

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# Netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cell area as the core must hold it: flip-flops counted as their scan twins, plus a fanout-8 clock tree of
# sg13g2_buf_8 over every clock sink (flip-flops, clock gates and SRAMs).
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set flop_count 0
set clock_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr clock_sinks
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
    incr clock_sinks
  } elseif {[string match *lgcp* [$master getName]]} {
    incr clock_sinks
  }
}

set tree_buffers 0
for {set level $clock_sinks} {$level > 1} {set level [expr {($level + 7) / 8}]} {
  incr tree_buffers [expr {($level + 7) / 8}]
}
set tree_area [expr {$tree_buffers * [master_area [$db findMaster sg13g2_buf_8]]}]

# Outline: a 2:1 die whose core holds all of it at 56%, with margins of whole sites and rows
set utilization 0.56
set margin_x 10.08
set margin_y 11.34
set core_target [expr {($macro_area + $cell_area + $scan_area + $tree_area) / $utilization}]
set linear_term [expr {-2 * (2 * $margin_y + $margin_x)}]
set constant_term [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$linear_term + sqrt($linear_term ** 2 - 8 * $constant_term)) / 4}]

# A frozen outline is given as DIE_SIZE, "width height" in um
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} else {
  set die_height [expr {3.78 * ceil($die_height / 3.78)}]
  set die_width [expr {2 * $die_height}]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# SRAMs by query: six tile SRAMs named by half and band, two coefficient SRAMs in name order
set tiles {}
set coefficient_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    if {![regexp -nocase {half[^0-9]*([0-9]+)} $name -> half] || ![regexp -nocase {band[^0-9]*([0-9]+)} $name -> band]} {
      error "tile SRAM $name names no half and band"
    }
    if {[dict exists $tiles $half,$band]} {
      error "two tile SRAMs for half $half band $band"
    }
    dict set tiles $half,$band $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend coefficient_srams $name
  }
}
set coefficient_srams [lsort -dictionary $coefficient_srams]
if {[dict size $tiles] != 6 || [llength $coefficient_srams] != 2} {
  error "found [dict size $tiles] tile SRAMs and [llength $coefficient_srams] coefficient SRAMs, expected 6 and 2"
}

# Tile columns: band 0, 1, 2 from west to east, 160 um apart, centred
set tile_master [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set column_gap 160.0
set read_channel 180.0
set site_width 0.48
set row_height 3.78
set columns_width [expr {3 * $tile_width + 2 * $column_gap}]
set column_x0 [expr {$core_x0 + $site_width * round(($core_x1 - $core_x0 - $columns_width) / 2 / $site_width)}]

set coefficient_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set coefficient_width [microns [$coefficient_master getWidth]]
set coefficient_height [microns [$coefficient_master getHeight]]
set transform_height [expr {$core_y1 - $core_y0 - 2 * $tile_height - $read_channel - $coefficient_height}]
if {$column_x0 - $core_x0 < 40 || $transform_height < 200} {
  error "the SRAMs leave [format %.0f [expr {$column_x0 - $core_x0}]] um at the sides and\
    [format %.0f $transform_height] um for the transform"
}

# Half 0 sits on the south edge flipped to face north, half 1 above it faces south across the read channel
set half1_y [expr {$core_y0 + $row_height * ceil(($tile_height + $read_channel) / $row_height)}]
set macro_table {}
dict for {key inst} $tiles {
  lassign [split $key ,] half band
  set x [expr {$column_x0 + $band * ($tile_width + $column_gap)}]
  set x [expr {$site_width * round($x / $site_width)}]
  if {$half == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $half1_y] -orientation R0 -exact
  }
  lappend macro_table [list "tile $half.$band" [$inst getName]]
}

# Coefficient SRAMs side by side on the north edge, facing south
set coefficient_gap 19.2
set coefficient_x [expr {($core_x0 + $core_x1 - 2 * $coefficient_width - $coefficient_gap) / 2}]
set coefficient_x [expr {$site_width * round($coefficient_x / $site_width)}]
set coefficient_y [expr {$core_y1 - $coefficient_height}]
foreach name $coefficient_srams index {0 1} {
  set x [expr {$coefficient_x + $index * ($coefficient_width + $coefficient_gap)}]
  place_macro -macro_name $name -location [list $x $coefficient_y] -orientation R0 -exact
  lappend macro_table [list "coefficient $index" $name]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Halos: rows stop 10 um beside an SRAM and 15 um off its pin edge
cut_rows -halo_width_x 10 -halo_width_y 15

# The placer keeps out of the column gaps, where the write bus and the configuration come down to the read
# channel, and only repair buffers may go there.
set halo 10.0
set gap_blockages {}
foreach half {0 1} {
  set y0 [expr {$half == 0 ? $core_y0 : $half1_y}]
  set y1 [expr {$y0 + $tile_height}]
  foreach gap {0 1} {
    set x0 [expr {$column_x0 + ($gap + 1) * $tile_width + $gap * $column_gap + $halo}]
    set x1 [expr {$x0 + $column_gap - 2 * $halo}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    lappend gap_blockages [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
  }
}

# Tracks: the cells' grid on Metal1 to Metal5, the kit's pitch on TopMetal1, none on TopMetal2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
load_layer_settings

# Scan flip-flops go in before the grid is built
set swapped [scan_swap]

# Pins at the positions that the chip was given with release 1.0: pixels on the west and east edges at the
# read channel, the rest on the north edge beside the coefficient SRAMs, the pixel clock and the coefficient
# stream to the west, AHB, test and the scan pairs to the east. The pin placer chose them for release 1.0 and
# would order the north-east group differently for another netlist, so flow/pins.tsv holds them.
set pin_table [open $flow_dir/pins.tsv]
set placed_pins 0
foreach line [split [read $pin_table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_pins
}
close $pin_table
set signal_ports [llength [get_ports *]]
if {$placed_pins != $signal_ports} {
  error "flow/pins.tsv places $placed_pins pins for $signal_ports ports"
}

source $flow_dir/pdn.tcl

# Legality of the SRAMs and the supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [[$other getMaster] isBlock]
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Report
set channel [open $reports/floorplan.txt w]
puts $channel "macro area          [format %10.0f $macro_area] um2"
puts $channel "cell area           [format %10.0f $cell_area] um2"
puts $channel "scan twins          [format %10.0f $scan_area] um2 ($flop_count flip-flops)"
puts $channel "clock tree          [format %10.0f $tree_area] um2 ($tree_buffers buffers for $clock_sinks sinks)"
puts $channel "core for 56%        [format %10.0f $core_target] um2"
puts $channel "die                 [format "%.2f x %.2f um" $die_width $die_height]"
puts $channel "core                [format "%.2f x %.2f um, %.0f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]"
puts $channel "planned utilization [format %.1f [expr {100 * ($macro_area + $cell_area + $scan_area + $tree_area) / $core_area}]]%"
puts $channel "transform region    [format %.0f $transform_height] um high"
puts $channel "scan flip-flops     $swapped"
puts $channel ""
foreach entry $macro_table {
  lassign $entry role name
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $channel [format "%-14s %-4s %9.2f %9.2f  %s" $role [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $name]
}
puts $channel ""
foreach box $gap_blockages {
  puts $channel "soft blockage $box"
}
close $channel

save_stage 1_floorplan
