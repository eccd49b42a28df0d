# Placed layout and flow settings against the floorplan and scan targets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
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
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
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

# Loads of a net through buffers and inverters: scan inputs and output ports, with the count of inversions
proc scan_loads {net} {
  global inverted_links
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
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

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
