# Layout and flow settings against the floorplan, scan and spare cell targets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [near [expr {$die_width / $die_height}] 2.0 0.01] \
  [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [um [$box xMin]])}]
  set core_y0 [expr {min($core_y0, [um [$box yMin]])}]
  set core_x1 [expr {max($core_x1, [um [$box xMax]])}]
  set core_y1 [expr {max($core_y1, [um [$box yMax]])}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Utilization: cells and SRAMs over the core, filler and decap left out
set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {fill|decap} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100 * $used / $core_area}]
verdict utilization [near $utilization 56.0 2.0] [format "%.1f%% of a %.0f x %.0f um core" $utilization \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# SRAMs: half 0 on the south core edge facing north, half 1 above facing south, bands west to east,
# coefficient SRAMs side by side on the north edge facing south
set tiles {}
set coefficient_srams {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"
      && [regexp -nocase {half[^0-9]*([0-9]+)} $name -> half] && [regexp -nocase {band[^0-9]*([0-9]+)} $name -> band]} {
    dict set tiles $half,$band $inst
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend coefficient_srams [list $name $inst]
  }
}
set coefficient_srams [lsort -dictionary -index 0 $coefficient_srams]
verdict macro_count [expr {[dict size $tiles] == 6 && [llength $coefficient_srams] == 2 && [llength $macros] == 8}] \
  "[dict size $tiles] tile and [llength $coefficient_srams] coefficient SRAMs of [llength $macros] macros"

foreach band {0 1 2} {
  if {![dict exists $tiles 0,$band] || ![dict exists $tiles 1,$band]} {
    verdict column_$band 0 "band $band lacks a half"
    continue
  }
  set lower [dict get $tiles 0,$band]
  set upper [dict get $tiles 1,$band]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set channel [expr {[um [$upper_box yMin]] - [um [$lower_box yMax]]}]
  verdict column_$band [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"
      && [near [um [$lower_box yMin]] $core_y0 0.01] && [$lower_box xMin] == [$upper_box xMin]
      && [near $channel 180 18]}] \
    [format "half 0 %s at y %.2f, half 1 %s at y %.2f, read channel %.1f um" [$lower getOrient] \
      [um [$lower_box yMin]] [$upper getOrient] [um [$upper_box yMin]] $channel]
}
foreach half {0 1} {
  foreach band {0 1} {
    set next [expr {$band + 1}]
    if {![dict exists $tiles $half,$band] || ![dict exists $tiles $half,$next]} {
      continue
    }
    set gap [expr {[um [[[dict get $tiles $half,$next] getBBox] xMin]] - [um [[[dict get $tiles $half,$band] getBBox] xMax]]}]
    verdict gap_$half.$band [near $gap 160 16] [format "band %d to %d in half %d: %.1f um" $band $next $half $gap]
  }
}
if {[llength $coefficient_srams] == 2} {
  set west [lindex $coefficient_srams 0 1]
  set east [lindex $coefficient_srams 1 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  verdict coefficient_srams [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "R0"
      && [$west_box yMin] == [$east_box yMin] && [near [um [$west_box yMax]] $core_y1 0.01]
      && [$west_box xMax] < [$east_box xMin]}] \
    [format "%s and %s at y %.2f, top %.2f against core top %.2f" [$west getOrient] [$east getOrient] \
      [um [$west_box yMin]] [um [$west_box yMax]] $core_y1]
}

# Keep-outs: no cell within 10 um of an SRAM, and soft blockages in the four column gaps
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - 10}]
  set y0 [expr {[um [$box yMin]] - 10}]
  set x1 [expr {[um [$box xMax]] + 10}]
  set y1 [expr {[um [$box yMax]] + 10}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMin]] < $x1 && [um [$cell_box xMax]] > $x0 && [um [$cell_box yMin]] < $y1 && [um [$cell_box yMax]] > $y0} {
      incr intruders
    }
  }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within 10 um of an SRAM"

set covered 0
foreach half {0 1} {
  foreach band {0 1} {
    set next [expr {$band + 1}]
    if {![dict exists $tiles $half,$band] || ![dict exists $tiles $half,$next]} {
      continue
    }
    set left [[dict get $tiles $half,$band] getBBox]
    set right [[dict get $tiles $half,$next] getBBox]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]
          && [$box yMin] < [$left yMax] && [$box yMax] > [$left yMin]} {
        incr covered
        break
      }
    }
  }
}
verdict channel_mouths [expr {$covered == 4}] "$covered of 4 column gaps under a soft placement blockage"

# Pin sides and layers
set misplaced {}
set wrong_layer {}
set channel_y0 -1e12
set channel_y1 1e12
if {[dict exists $tiles 0,0] && [dict exists $tiles 1,0]} {
  set channel_y0 [um [[[dict get $tiles 0,0] getBBox] yMax]]
  set channel_y1 [um [[[dict get $tiles 1,0] getBBox] yMin]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne "TopMetal1" : $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong_layer "$name on $layer"
      }
      if {$supply} {
        continue
      }
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {[string match pix_in_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y > $channel_y0 && $y < $channel_y1}]
      } elseif {[string match pix_out_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y > $channel_y0 && $y < $channel_y1}]
      } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins off their layers [lrange $wrong_layer 0 4]"

# Nothing on TopMetal2, and signal wiring only on Metal2 to Metal5
set top_shapes 0
set signal_outside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
  # A wire is a point that follows a position on its layer, or a patch. A path of one point only lands a via,
  # as on a Metal1 cell pin.
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set position 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      set drawn 0
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set position 0
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set drawn $position
        set position 1
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set drawn 1
      } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set position 1
      }
      if {$drawn && $layer ne "NULL" && [$layer getType] eq "ROUTING"
          && [$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        incr signal_outside
      }
    }
  }
}
verdict top_metal2 [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"
verdict signal_layers [expr {$signal_outside == 0}] "$signal_outside signal wire segments outside Metal2 to Metal5"

set flow_dir [file join [file dirname [info script]] .. flow]
set channel [open $flow_dir/setup.tcl]
set setup [read $channel]
close $channel
verdict flow_layers [regexp {\n\s*set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5\n} "\n$setup"] \
  "signal and clock layers set to Metal2-Metal5 in the flow"
set channel [open $flow_dir/pdn.tcl]
set grid [read $channel]
close $channel
set grid_layers {}
foreach line [split $grid "\n"] {
  if {![string match "#*" [string trim $line]] && [string match *TopMetal2* $line]} {
    lappend grid_layers $line
  }
}
verdict flow_grid [expr {[llength $grid_layers] == 0}] "[llength $grid_layers] grid commands name TopMetal2"

# Scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  set edge ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]$edge"
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        if {[string match *inv* [[$inst getMaster] getName]]} {
          set edge [expr {$edge eq "" ? " falling" : ""}]
        }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return unclocked
}

# Loads of a net through buffers, inverters and delay cells: scan inputs and output ports, with the count of
# inversions
proc scan_loads {net} {
  global inverted_links visited_nets
  set found {}
  set visited_nets {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net polarity]
    lappend visited_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $cell -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$kind eq "inv" ? !$polarity : $polarity}]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
        dict set inverted_links $inst $polarity
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
        dict set inverted_links $bterm $polarity
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] [clock_source [$inst findITerm CLK]]
  }
}

set on_chain {}
set chain_nets {}
set inverted_links {}
set inversions 0
set chain_problems {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$index\] unconnected"
    continue
  }
  set net [$port getNet]
  set order {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    foreach visited $visited_nets {
      dict set chain_nets $visited 1
    }
    set next ""
    set shadows {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
      } elseif {[llength [scan_loads [[$load findITerm Q] getNet]]] > 0} {
        if {$next ne ""} {
          lappend chain_problems "chain $index forks at [$load getName]"
        }
        set next $load
      } else {
        lappend shadows $load
      }
    }
    if {$next eq ""} {
      break
    }
    incr inversions [dict get $inverted_links $next]
    foreach shadow $shadows {
      set prefix "[$next getName]_clone"
      if {[string range [$shadow getName] 0 [expr {[string length $prefix] - 1}]] ne $prefix} {
        lappend chain_problems "chain $index: [$shadow getName] hangs off the chain"
      }
      dict set on_chain [$shadow getName] $index
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_problems "chain $index meets [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $index
    lappend order $next
    set net [[$next findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends on '$end'"
  }
  if {[llength $order] == 0} {
    continue
  }

  set domains {}
  foreach inst $order {
    dict set domains [dict get $scan_flops [$inst getName]] 1
  }
  if {[dict size $domains] != 1} {
    lappend chain_problems "chain $index crosses domains [dict keys $domains]"
  }
  set domain [lindex [dict keys $domains] 0]
  dict lappend lengths $domain [llength $order]

  # the last flip-flop may not be a synchronizer's first stage
  set last [lindex $order end]
  set first_stage [regexp {\.stage1\$} [$last getName]]
  set data_net [[$last findITerm D] getNet]
  if {$data_net ne "NULL"} {
    foreach iterm [$data_net getITerms] {
      set source [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $scan_flops [$source getName]]
          && [dict get $scan_flops [$source getName]] ne $domain} {
        set first_stage 1
      }
    }
  }
  if {$first_stage} {
    lappend chain_problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "chain %d: %s, %d flip-flops, %s to %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}

set missing {}
dict for {name domain} $scan_flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
verdict chains_complete [expr {[llength $missing] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $on_chain] of [dict size $scan_flops] scan flip-flops on a chain [lrange $missing 0 3]"
verdict chains_structure [expr {[llength $chain_problems] == 0}] \
  "[llength $chain_problems] faults [lrange $chain_problems 0 3], $inversions links inverted by repair"
set spread 0
dict for {domain counts} $lengths {
  set counts [lsort -integer $counts]
  set spread [expr {max($spread, [lindex $counts end] - [lindex $counts 0])}]
}
verdict chains_balance [expr {[dict size $lengths] > 0 && $spread <= 2}] "lengths by domain $lengths"

set scan_enable_net [[$block findBTerm scan_en] getNet]
set unbuffered 0
set enables 0
foreach inst $cells {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL"} {
    incr enables
    if {[$enable getNet] eq $scan_enable_net} {
      incr unbuffered
    }
  }
}
verdict scan_enable [expr {$enables > 0 && $unbuffered == 0}] "$unbuffered of $enables scan enables on the port's own net"

# Spare cell groups: kind, master, count and the tie net of its inputs
set spare_plan {
  flop  {sg13g2_dfrbp_1 2 low_0}
  buf   {sg13g2_buf_2   1 low_0}
  mux   {sg13g2_mux2_1  2 low_1}
  xor   {sg13g2_xor2_1  1 low_1}
  nand  {sg13g2_nand2_1 4 high_0}
  nor   {sg13g2_nor2_1  2 low_2}
  inv   {sg13g2_inv_1   3 low_2}
  tielo {sg13g2_tielo   3 {}}
  tiehi {sg13g2_tiehi   1 {}}
}
set region_groups {channel 7 band 21 north_west 2 north_east 2 west 4 east 4 gap 8}

# Spares that an ECO brought into use, with the cell and the net of each pin from its spare map. The unused
# spares are held to their ties, and the group mix and regions count every spare.
set used_spares {}
set map_faults {}
set spare_map [expr {[info exists ::env(CHECK_SPARE_MAP)] ? $::env(CHECK_SPARE_MAP) : ""}]
if {$spare_map ne ""} {
  if {[catch {open $spare_map} channel]} {
    lappend map_faults "cannot read $spare_map"
    set map_lines {}
  } else {
    set map_lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $map_lines 0] ne "spare\tcell\trole\tpins"} {
      lappend map_faults "[file tail $spare_map] does not start with the header spare, cell, role, pins"
      set map_lines {}
    }
  }
  set number 1
  foreach line [lrange $map_lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields spare cell role pin_list
    if {[llength $fields] != 4 || [string trim $spare] eq "" || [string trim $pin_list] eq ""} {
      lappend map_faults "line $number does not hold four fields"
      continue
    }
    set pins {}
    foreach pair [split [string trim $pin_list] " "] {
      if {$pair eq ""} {
        continue
      }
      if {![regexp {^([^=]+)=(.+)$} $pair -> pin net] || [dict exists $pins $pin]} {
        lappend map_faults "line $number: '$pair' is not one PIN=NET pair"
        continue
      }
      dict set pins $pin $net
    }
    if {[dict exists $used_spares $spare]} {
      lappend map_faults "line $number: $spare is listed twice"
    }
    dict set used_spares $spare [list $cell $pins]
  }
}

set spare_cells {}
set group_cells {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set pattern {^spare_(.+)_(flop|buf|mux|xor|nand|nor|inv|tielo|tiehi)_(0|[1-9][0-9]*)$}
  if {![regexp $pattern $name -> group kind number]} {
    lappend misnamed $name
    continue
  }
  dict set spare_cells $name [list $group $kind $number]
  dict lappend group_cells $group $inst
}

# Every pin of an unused spare is open or on a tie net of its own group
foreach name [dict keys $spare_cells] {
  if {[dict exists $used_spares $name]} {
    continue
  }
  set group [lindex [dict get $spare_cells $name] 0]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^spare_(.+)_(low|high)_[0-9]+$} [$net getName] -> net_group] || $net_group ne $group} {
      lappend misnamed $name
      break
    }
  }
}
verdict spare_names [expr {[llength $misnamed] == 0}] \
  "[llength $misnamed] of [expr {[dict size $spare_cells] + [llength $misnamed]}] cells named spare_* are no\
   spare cell [lrange $misnamed 0 3]"

set expected_groups {}
foreach {region count} $region_groups {
  for {set index 0} {$index < $count} {incr index} {
    lappend expected_groups ${region}_$index
  }
}
set found_groups [lsort -dictionary [dict keys $group_cells]]
set missing_groups {}
foreach group $expected_groups {
  if {$group ni $found_groups} {
    lappend missing_groups $group
  }
}
set extra_groups {}
foreach group $found_groups {
  if {$group ni $expected_groups} {
    lappend extra_groups $group
  }
}
set detail "[llength $found_groups] groups of [llength $expected_groups] planned ($region_groups)"
if {[llength $missing_groups] > 0} {
  append detail ", [llength $missing_groups] missing [lrange $missing_groups 0 3]"
}
if {[llength $extra_groups] > 0} {
  append detail ", [llength $extra_groups] unplanned [lrange $extra_groups 0 3]"
}
verdict spare_groups [expr {[llength $missing_groups] == 0 && [llength $extra_groups] == 0}] $detail

set group_size 0
dict for {kind entry} $spare_plan {
  incr group_size [lindex $entry 1]
}
set mix_faults {}
dict for {group insts} $group_cells {
  set numbers {}
  foreach inst $insts {
    lassign [dict get $spare_cells [$inst getName]] - kind number
    dict lappend numbers $kind $number
    if {[[$inst getMaster] getName] ne [lindex [dict get $spare_plan $kind] 0]} {
      lappend mix_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
  }
  dict for {kind entry} $spare_plan {
    set planned {}
    for {set number 0} {$number < [lindex $entry 1]} {incr number} {
      lappend planned $number
    }
    set present [expr {[dict exists $numbers $kind] ? [lsort -integer [dict get $numbers $kind]] : {}}]
    if {$present ne $planned} {
      lappend mix_faults "$group has $kind [list $present]"
    }
  }
}
verdict spare_mix [expr {[llength $mix_faults] == 0 && [dict size $group_cells] > 0}] \
  "[dict size $spare_cells] cells in [dict size $group_cells] groups of $group_size planned,\
   [llength $mix_faults] faults [lrange $mix_faults 0 3]"

# Regions from the SRAM boxes and the core rows
set tile_boxes {}
set coefficient_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_1024x64_c2_bm_bist {lappend tile_boxes $corners}
    RM_IHPSG13_1P_512x64_c2_bm_bist {lappend coefficient_boxes $corners}
  }
}
set regions {}
if {[llength $tile_boxes] == 6 && [llength $coefficient_boxes] == 2} {
  set tile_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
  set lower_tiles {}
  set upper_tiles {}
  foreach box $tile_boxes {
    if {[lindex $box 1] == $tile_bottom} {
      lappend lower_tiles $box
    } else {
      lappend upper_tiles $box
    }
  }
  set lower_top [tcl::mathfunc::max {*}[lmap box $lower_tiles {lindex $box 3}]]
  set upper_bottom [tcl::mathfunc::min {*}[lmap box $upper_tiles {lindex $box 1}]]
  set upper_top [tcl::mathfunc::max {*}[lmap box $upper_tiles {lindex $box 3}]]
  set tiles_west [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
  set tiles_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
  set coefficient_bottom [tcl::mathfunc::min {*}[lmap box $coefficient_boxes {lindex $box 1}]]
  set coefficient_west [tcl::mathfunc::min {*}[lmap box $coefficient_boxes {lindex $box 0}]]
  set coefficient_east [tcl::mathfunc::max {*}[lmap box $coefficient_boxes {lindex $box 2}]]
  if {[llength $lower_tiles] == 3 && [llength $upper_tiles] == 3} {
    set regions [list \
      channel    [list [list $core_x0 $lower_top $core_x1 $upper_bottom]] \
      band       [list [list $core_x0 $upper_top $core_x1 $coefficient_bottom]] \
      north_west [list [list $core_x0 $coefficient_bottom $coefficient_west $core_y1]] \
      north_east [list [list $coefficient_east $coefficient_bottom $core_x1 $core_y1]] \
      west       [list [list $core_x0 $core_y0 $tiles_west $lower_top] \
                       [list $core_x0 $upper_bottom $tiles_west $upper_top]] \
      east       [list [list $tiles_east $core_y0 $core_x1 $lower_top] \
                       [list $tiles_east $upper_bottom $core_x1 $upper_top]]]

    # column gaps of each half, between neighbouring tile SRAMs
    set gaps {}
    foreach half [list $lower_tiles $upper_tiles] {
      set half [lsort -real -index 0 $half]
      foreach west [lrange $half 0 end-1] east [lrange $half 1 end] {
        lappend gaps [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
      }
    }
    lappend regions gap $gaps
  }
}
foreach {region rectangles} $regions {
  puts "region $region: [join [lmap rectangle $rectangles {format {(%.2f %.2f) to (%.2f %.2f)} {*}$rectangle}] {, }]"
}

set outside {}
set group_centres {}
dict for {group insts} $group_cells {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set rectangles {}
  if {[regexp {^(.+)_[0-9]+$} $group -> region] && [dict exists $regions $region]} {
    set rectangles [dict get $regions $region]
  }
  set inside 1
  foreach inst $insts {
    set box [$inst getBBox]
    set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set x0 [expr {min($x0, [lindex $cell 0])}]
    set y0 [expr {min($y0, [lindex $cell 1])}]
    set x1 [expr {max($x1, [lindex $cell 2])}]
    set y1 [expr {max($y1, [lindex $cell 3])}]
    set contained 0
    foreach rectangle $rectangles {
      lassign $rectangle left bottom right top
      if {[lindex $cell 0] >= $left && [lindex $cell 1] >= $bottom
          && [lindex $cell 2] <= $right && [lindex $cell 3] <= $top} {
        set contained 1
      }
    }
    set inside [expr {$inside && $contained}]
  }
  if {!$inside} {
    lappend outside [format "%s at (%.2f %.2f)" $group $x0 $y0]
  }
  dict set group_centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
verdict spare_regions [expr {[dict size $regions] == 7 && [llength $outside] == 0 && [dict size $group_cells] > 0}] \
  "[expr {[dict size $group_cells] - [llength $outside]}] of [dict size $group_cells] groups inside their\
   region [lrange $outside 0 3]"

# Distance of every flip-flop to the nearest group. all_registers takes the sequential cells from the
# liberty models and leaves out the clock gates.
set registers {}
set flop_count 0
set farthest 0.0
set farthest_flop none
set farthest_group none
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  dict set registers $inst 1
  if {[[$inst getMaster] isBlock] || [dict exists $spare_cells [$inst getName]]} {
    continue
  }
  incr flop_count
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set nearest 1e12
  set nearest_group none
  dict for {group centre} $group_centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
    set farthest_group $nearest_group
  }
}
if {[dict size $group_centres] == 0} {
  verdict spare_reach 0 "no spare group for the $flop_count flip-flops"
} else {
  verdict spare_reach [expr {$flop_count > 0 && $farthest <= 250.0}] \
    [format "largest distance %.1f um of 250 over %d flip-flops, %s to group %s" $farthest $flop_count \
      $farthest_flop $farthest_group]
}

# Ties: every input on its planned tie net, every tie load in its own group, no output connected. An output
# alone on its net counts as open.
set spare_inputs 0
set tie_faults {}
set outputs_connected {}
dict for {name entry} $spare_cells {
  lassign $entry group kind number
  set inst [$block findInst $name]
  if {$kind in {tielo tiehi}} {
    set level [expr {$kind eq "tielo" ? "low" : "high"}]
    set net [[$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${group}_${level}_$number"} {
      lappend tie_faults "$name drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      continue
    }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && !([$iterm isInputSignal] && [dict exists $spare_cells $load]
          && [lindex [dict get $spare_cells $load] 0] eq $group)} {
        lappend tie_faults "$load/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend tie_faults "port [$bterm getName] on [$net getName]"
    }
    continue
  }
  if {[dict exists $used_spares $name]} {
    continue
  }
  set tie_net "spare_${group}_[lindex [dict get $spare_plan $kind] 2]"
  set tie_cell "spare_${group}_[string map {low_ tielo_ high_ tiehi_} [lindex [dict get $spare_plan $kind] 2]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr spare_inputs
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
      }
      if {$net eq "NULL" || [$net getName] ne $tie_net || $drivers ne [list $tie_cell]} {
        lappend tie_faults "$name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend outputs_connected "$name/[[$iterm getMTerm] getName]"
    }
  }
}
verdict spare_ties [expr {[llength $tie_faults] == 0 && $spare_inputs > 0}] \
  "[llength $tie_faults] faults among $spare_inputs unused spare inputs and their tie nets [lrange $tie_faults 0 3]"
verdict spare_outputs [expr {[llength $outputs_connected] == 0 && [dict size $spare_cells] > 0}] \
  "[llength $outputs_connected] spare outputs connected [lrange $outputs_connected 0 3]"

# Scan: no spare on a chain or with a scan pin
set scan_faults {}
dict for {name entry} $spare_cells {
  set inst [$block findInst $name]
  if {[dict exists $on_chain $name]} {
    lappend scan_faults "$name on chain [dict get $on_chain $name]"
  }
  foreach pin {SCD SCE} {
    if {[[$inst getMaster] findMTerm $pin] ne "NULL"} {
      lappend scan_faults "$name has $pin"
    }
  }
  if {[dict exists $used_spares $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $chain_nets [$iterm getNet]]} {
      lappend scan_faults "$name/[[$iterm getMTerm] getName] on a chain net"
    }
  }
}
verdict spare_scan [expr {[llength $scan_faults] == 0 && [dict size $on_chain] > 0 && [dict size $spare_cells] > 0}] \
  "[llength $scan_faults] spare cells on a chain or with a scan pin [lrange $scan_faults 0 3]"

# Spare clocks: on the group's tie net, never on a net reached from a clock port
set clock_ports {}
dict for {name source} $scan_flops {
  set port [lindex $source 0]
  if {$port ne "unclocked"} {
    dict set clock_ports $port 1
  }
}
set clock_nets {}
set pending {}
foreach port [dict keys $clock_ports] {
  set net [[$block findBTerm $port] getNet]
  dict set clock_nets $net 1
  lappend pending $net
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $registers $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets $next]} {
        dict set clock_nets $next 1
        lappend pending $next
      }
    }
  }
}
set spare_clocks 0
set clock_faults {}
dict for {name entry} $spare_cells {
  lassign $entry group kind
  if {$kind ne "flop" || [dict exists $used_spares $name]} {
    continue
  }
  incr spare_clocks
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] ne "spare_${group}_[lindex [dict get $spare_plan flop] 2]"
      || [dict exists $clock_nets $net]} {
    lappend clock_faults "$name/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}
verdict spare_clocks [expr {[llength $clock_faults] == 0 && $spare_clocks > 0 && [dict size $clock_ports] > 0}] \
  "[expr {$spare_clocks - [llength $clock_faults]}] of $spare_clocks spare clock pins on their tie net\
   and off the [dict size $clock_nets] nets from [lsort [dict keys $clock_ports]] [lrange $clock_faults 0 3]"

# Spares in use: the map's cell and nets, every input off the tie nets unless the map keeps it on one, an
# output with a load, and a flip-flop clocked from a clock port
proc tie_driven {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  return [expr {[llength $drivers] == 1 && [[lindex $drivers 0] getName] in {sg13g2_tielo sg13g2_tiehi}
      && [llength [$net getBTerms]] == 0}]
}

if {$spare_map ne ""} {
  set used_faults $map_faults
  dict for {name entry} $used_spares {
    lassign $entry cell pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $spare_cells $name]} {
      lappend used_faults "$name is no spare cell of the layout"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend used_faults "$name is [[$inst getMaster] getName], the map gives $cell"
      continue
    }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      set actual [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
      if {[string map {\\ {}} $actual] ne [string map {\\ {}} $net]} {
        lappend used_faults "$name/$pin on $actual, the map gives $net"
      }
    }
    set moved 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend used_faults "$name/$pin on no net"
        } elseif {![tie_driven $net]} {
          incr moved
        } elseif {![dict exists $pins $pin]} {
          lappend used_faults "$name/$pin still on [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
      }
    }
    if {$moved == 0 || $loaded == 0} {
      lappend used_faults "$name has [expr {$moved ? "no output load" : "no input off its tie net"}]"
    }
    if {[lindex [dict get $spare_cells $name] 1] eq "flop"
        && ![dict exists $clock_nets [[$inst findITerm CLK] getNet]]} {
      lappend used_faults "$name/CLK off the clock nets"
    }
  }
  verdict spare_used [expr {[llength $used_faults] == 0}] \
    "[dict size $used_spares] spares in use from [file tail $spare_map], [llength $used_faults] faults\
     [lrange $used_faults 0 3]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
