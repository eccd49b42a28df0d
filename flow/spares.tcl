# Spare cell groups for metal-only ECOs, placed and fixed before global placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Group contents: kind, master and count, on two rows. Every input goes to the tie cell that the kind names.
set group_rows {
  {
    {flop  sg13g2_dfrbp_1  2 low_0}
    {buf   sg13g2_buf_2    1 low_0}
    {tielo sg13g2_tielo    1 {}}
  }
  {
    {mux   sg13g2_mux2_1   2 low_1}
    {xor   sg13g2_xor2_1   1 low_1}
    {tielo sg13g2_tielo    1 {}}
    {nand  sg13g2_nand2_1  4 high_0}
    {tiehi sg13g2_tiehi    1 {}}
    {nor   sg13g2_nor2_1   2 low_2}
    {inv   sg13g2_inv_1    3 low_2}
    {tielo sg13g2_tielo    1 {}}
  }
}

# Every flip-flop lies within this distance of a group's centre
set spare_reach 250.0

# Regions from the floorplan: the read channel between the tile SRAM halves, the transform region between the
# tile SRAMs and the coefficient SRAMs, the corners beside the coefficient SRAMs, the strips west and east of
# the tile columns, and the gaps between the columns
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set tile_boxes {}
set coefficient_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend tile_boxes $corners
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend coefficient_boxes $corners
  }
}
if {[llength $tile_boxes] != 6 || [llength $coefficient_boxes] != 2} {
  error "found [llength $tile_boxes] tile SRAMs and [llength $coefficient_boxes] coefficient SRAMs"
}

proc box_extreme {boxes index function} {
  set values {}
  foreach box $boxes {
    lappend values [lindex $box $index]
  }
  return [tcl::mathfunc::$function {*}$values]
}

set tile_bottom [box_extreme $tile_boxes 1 min]
set lower_tiles {}
set upper_tiles {}
foreach box $tile_boxes {
  if {[lindex $box 1] == $tile_bottom} {
    lappend lower_tiles $box
  } else {
    lappend upper_tiles $box
  }
}
set lower_top [box_extreme $lower_tiles 3 max]
set upper_bottom [box_extreme $upper_tiles 1 min]
set upper_top [box_extreme $upper_tiles 3 max]
set tiles_west [box_extreme $tile_boxes 0 min]
set tiles_east [box_extreme $tile_boxes 2 max]
set coefficient_bottom [box_extreme $coefficient_boxes 1 min]
set coefficient_west [box_extreme $coefficient_boxes 0 min]
set coefficient_east [box_extreme $coefficient_boxes 2 max]

# Column gaps between the tile SRAMs of each half, where the write bus and the configuration come down to the
# read channel
proc column_gaps {boxes} {
  set gaps {}
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend gaps [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
  return $gaps
}

# Region name and its rectangles, each rectangle gridded on its own
set regions [list \
  channel    [list [list $core_x0 $lower_top $core_x1 $upper_bottom]] \
  band       [list [list $core_x0 $upper_top $core_x1 $coefficient_bottom]] \
  north_west [list [list $core_x0 $coefficient_bottom $coefficient_west $core_y1]] \
  north_east [list [list $coefficient_east $coefficient_bottom $core_x1 $core_y1]] \
  west       [list [list $core_x0 $core_y0 $tiles_west $lower_top] [list $core_x0 $upper_bottom $tiles_west $upper_top]] \
  east       [list [list $tiles_east $core_y0 $core_x1 $lower_top] [list $tiles_east $upper_bottom $core_x1 $upper_top]] \
  gap        [concat [column_gaps $lower_tiles] [column_gaps $upper_tiles]]]

# Grid of a rectangle: rows until each row is at most the reach high, then columns narrow enough that the
# corner of each cell is within the reach of its centre
proc grid_targets {rectangle reach} {
  lassign $rectangle x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set rows [expr {int(ceil($height / $reach))}]
  set half_height [expr {$height / 2.0 / $rows}]
  set half_width [expr {sqrt($reach ** 2 - $half_height ** 2)}]
  set columns [expr {int(ceil($width / 2.0 / $half_width))}]
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $targets
}

# Row width of the group
set row_widths {}
foreach row $group_rows {
  set width 0
  foreach entry $row {
    lassign $entry kind master_name count tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    incr width [expr {$count * [$master getWidth]}]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Place of a group: two abutting row segments inside the rectangle that both hold the group, nearest the target,
# clear of the groups placed before
set taken {}
proc group_place {rectangle target} {
  global block group_width taken
  lassign $rectangle x0 y0 x1 y1
  lassign $target target_x target_y
  set target_x [dbu $target_x]
  set target_y [dbu $target_y]
  set candidates {}
  foreach lower [$block getRows] {
    set box [$lower getBBox]
    if {[$box yMin] < [dbu $y0] || [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} {
      continue
    }
    foreach upper [$block getRows] {
      set upper_box [$upper getBBox]
      if {[$upper_box yMin] != [$box yMax] || [$upper_box yMax] > [dbu $y1]} {
        continue
      }
      set low [expr {max([$box xMin], [$upper_box xMin], [dbu $x0])}]
      set high [expr {min([$box xMax], [$upper_box xMax], [dbu $x1])}]
      if {$high - $low < $group_width} {
        continue
      }
      set site [[$lower getSite] getWidth]
      set x [expr {min(max($target_x - $group_width / 2, $low), $high - $group_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
      if {$x + $group_width > $high} {
        continue
      }
      set clear 1
      foreach used $taken {
        lassign $used used_x0 used_y0 used_x1 used_y1
        if {$x < $used_x1 && $used_x0 < $x + $group_width && [$box yMin] < $used_y1 && $used_y0 < [$upper_box yMax]} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($x + $group_width / 2 - $target_x) + abs([$box yMax] - $target_y)}]
      lappend candidates [list $distance $x $lower $upper]
    }
  }
  if {[llength $candidates] == 0} {
    error "no room for a spare group near [microns $target_x] [microns $target_y]"
  }
  return [lrange [lindex [lsort -integer -index 0 $candidates] 0] 1 end]
}

# Groups by region, numbered from the south-west, each inserted, placed, tied and fixed
set report {}
set group_count 0
set spare_count 0
foreach {region rectangles} $regions {
  set index 0
  foreach rectangle $rectangles {
    foreach target [grid_targets $rectangle $spare_reach] {
      set group "${region}_$index"
      incr index
      incr group_count
      lassign [group_place $rectangle $target] x lower upper

      set ties {}
      set members {}
      foreach row $group_rows placement_row [list $lower $upper] {
        set cell_x $x
        set kind_index {}
        foreach entry $row {
          lassign $entry kind master_name count tie
          set master [$db findMaster $master_name]
          for {set copy 0} {$copy < $count} {incr copy} {
            set level [expr {$kind eq "tielo" ? "low" : "high"}]
            if {$kind in {tielo tiehi}} {
              set number [dict size [dict filter $ties key "${level}_*"]]
            } else {
              dict incr kind_index $kind
              set number [expr {[dict get $kind_index $kind] - 1}]
            }
            set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$number"]
            $inst setOrient [$placement_row getOrient]
            $inst setLocation $cell_x [[$placement_row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            incr spare_count
            if {$kind in {tielo tiehi}} {
              set net [odb::dbNet_create $block "spare_${group}_${level}_$number"]
              [$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
              dict set ties ${level}_$number $net
            } else {
              lappend members [list $inst $tie]
            }
          }
        }
      }
      # ties come after their loads in a row, so the inputs are connected once every tie cell exists
      foreach member $members {
        lassign $member inst tie
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
        if {![[$inst getMaster] isSequential]} {
          $inst setDoNotTouch 1
        }
      }
      foreach net [dict values $ties] {
        $net setDoNotTouch 1
      }
      lappend report [format "%-14s %-10s target %8.2f %8.2f  placed %8.2f %8.2f" $group $region \
        {*}$target [microns [expr {$x + $group_width / 2}]] [microns [[$lower getBBox] yMax]]]
      lappend taken [list $x [[$lower getBBox] yMin] [expr {$x + $group_width}] [[$upper getBBox] yMax]]
    }
  }
}

# Spare flip-flops keep their database flag free, because the clock tree builder stops on a flip-flop that
# cannot be touched. Their tie nets are fixed, which is all that repair could change.
global_connect

set channel [open $reports/spares.txt w]
puts $channel "groups $group_count, spare cells $spare_count, reach [format %.0f $spare_reach] um"
puts $channel [join $report "\n"]
close $channel

save_stage 1_spares
