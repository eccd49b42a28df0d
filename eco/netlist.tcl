# ECO step 1: the patch's cells in the routed release database, placed in free sites near their loads

source flow/setup.tcl
source flow/scan.tcl

read_db $::env(ECO_START)
load_layer_settings
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1
set fanout_limit 8

# Release cells stay where they are: every one is locked while the new cells are legalized
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# Every net whose pins change loses its wires before routing
set touched {}

proc eco_connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

proc eco_disconnect {iterm} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
}

# Names as the database keeps them, with escaped brackets
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Removed cells: the release logic that only the changed registers read
set removed_nets {}
foreach name $eco_removed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend removed_nets $net
      eco_disconnect $iterm
    }
  }
  odb::dbInst_destroy $inst
}

# New nets and cells. A source "@NAME/Q" is the output of a new register, "@tie0" and "@tie1" a new tie cell.
set new_insts {}
set tie_count 0

proc eco_register_net {register} {
  global block
  set name [eco_name [regsub {\$_.*$} $register ""]]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_net {source} {
  global block db prefix tie_count new_insts
  if {[regexp {^@tie([01])$} $source -> value]} {
    incr tie_count
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$tie_count]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
    eco_connect [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] $net
    lappend new_insts $tie
    return $net
  }
  if {[regexp {^@(.*)/Q$} $source -> register]} {
    return [eco_register_net $register]
  }
  set net [$block findNet $source]
  if {$net eq "NULL"} {
    if {![string match ${prefix}_* $source]} {
      error "net $source is not in the database"
    }
    set net [odb::dbNet_create $block $source]
  }
  return $net
}

foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin source} $connections {
    eco_connect [$inst findITerm $pin] [eco_net $source]
  }
  lappend new_insts $inst
}

# New registers take the scan twin of their master, changed ones their new inputs. Clock, reset and scan pins
# of the new ones are joined once they have a place.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name kind master_name connections
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] [eco_name $name]]
    eco_connect [$inst findITerm Q] [eco_register_net $name]
    lappend new_insts $inst
    lappend new_registers $inst
  } else {
    set inst [$block findInst $name]
  }
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend removed_nets [$iterm getNet]
      eco_disconnect $iterm
    }
    if {$kind eq "new" && $pin eq "RESET_B"} {
      dict set reset_sources [$inst getName] $source
      continue
    }
    eco_connect $iterm [eco_net $source]
  }
}

# Nets that the edits left with no pin go, wires and all
set emptied 0
foreach net [lsort -unique $removed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Places: each new cell at the mean place of the cells it shares nets with, new ones included, repeated until
# the chains of new cells settle
set places {}
foreach inst $new_insts {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          set place [dict get $places [$neighbour getName]]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [eco_center $neighbour]
        }
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} {
    $inst setPlacementStatus [dict get $release_status $name]
  }
}
check_placement -verbose

# Reset: the copy of the reset net whose driver is nearest, with a free load
proc eco_nearest_net {candidates place} {
  global fanout_limit
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[eco_load_count $net] >= $fanout_limit} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [eco_center $driver] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach inst $new_registers {
  set source [dict get $reset_sources [$inst getName]]
  set candidates [list [$block findNet $source]]
  foreach name [dict get $eco_equivalents $source] {
    lappend candidates [$block findNet $name]
  }
  set net [eco_nearest_net $candidates [eco_center $inst]]
  if {$net eq ""} {
    error "no copy of reset net $source has a free load for [$inst getName]"
  }
  eco_connect [$inst findITerm RESET_B] $net
}

# Clock: the nearest leaf of the pixel clock tree with a free load. A leaf that also feeds clock gates runs
# ahead of the gated branches below it, so only leaves whose sinks are all flip-flops are taken.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_pix_clk [$net getName]]} {
    continue
  }
  set flip_flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set flip_flops_only 0
    }
  }
  if {$flip_flops_only} {
    lappend leaves $net
  }
}
foreach inst $new_registers {
  set net [eco_nearest_net $leaves [eco_center $inst]]
  if {$net eq ""} {
    error "no leaf of the pixel clock tree has a free load for [$inst getName]"
  }
  eco_connect [$inst findITerm CLK] $net
  set leaf_of([$inst getName]) [$net getName]
}

# Scan: each new register goes into the chain behind the nearest release flip-flop of a pixel clock chain, and
# takes the nearest scan enable net with a free load
set chain_of {}
set order {}
set channel [open $::env(ECO_SCAN_REPORT)]
set report_lines [split [read $channel] "\n"]
close $channel
foreach line $report_lines {
  if {[regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
    dict set chain_of $name $chain
    dict lappend order $chain $name
  } elseif {[regexp {^(\d+)\s+(\S+)\s+\d+} $line -> chain domain]} {
    dict set chain_domain $chain $domain
  }
}

proc eco_scan_anchor {inst} {
  global block chain_of chain_domain
  set best ""
  set best_distance 0
  lassign [eco_center $inst] x y
  dict for {name chain} $chain_of {
    if {[dict get $chain_domain $chain] ne "pix_clk"} {
      continue
    }
    set other [$block findInst $name]
    lassign [eco_center $other] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# the scan enable nets of the release flip-flops
set scan_enables {}
foreach name [dict keys $chain_of] {
  set net [[[$block findInst $name] findITerm SCE] getNet]
  if {$net ne "NULL"} {
    lappend scan_enables $net
  }
}
set scan_enables [lsort -unique $scan_enables]

set inserted {}
foreach inst $new_registers {
  set anchor [eco_scan_anchor $inst]
  dict lappend inserted [$anchor getName] $inst
}
dict for {anchor_name new_list} $inserted {
  set anchor [$block findInst $anchor_name]
  set chain [dict get $chain_of $anchor_name]
  set chain_order [dict get $order $chain]
  set position [lsearch -exact $chain_order $anchor_name]
  set next_name [lindex $chain_order [expr {$position + 1}]]
  if {$next_name ne ""} {
    set next_scan [[$block findInst $next_name] findITerm SCD]
  } else {
    set next_scan [$block findBTerm "scan_out\[$chain\]"]
  }
  set scan_net [$next_scan getNet]
  foreach inst $new_list {
    eco_connect [$inst findITerm SCD] $scan_net
    set scan_enable [eco_nearest_net $scan_enables [eco_center $inst]]
    if {$scan_enable eq ""} {
      error "no scan enable net has a free load for [$inst getName]"
    }
    eco_connect [$inst findITerm SCE] $scan_enable
    set scan_net [[$inst findITerm Q] getNet]
    set chain_order [linsert $chain_order [incr position] [$inst getName]]
  }
  lappend touched [[$next_scan getNet] getName] [$scan_net getName]
  $next_scan disconnect
  $next_scan connect $scan_net
  dict set order $chain $chain_order
}

# Scan chains with the new registers
set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-5s %-10s %7s %10s  %-12s %-12s %s" chain domain length wire_um scan_in scan_out "last flip-flop"]
dict for {chain chain_order} $order {
  set wire 0.0
  set previous [scan_location [$block findInst [lindex $chain_order 0]]]
  foreach name $chain_order {
    set here [scan_location [$block findInst $name]]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts $channel [format "%-5d %-10s %7d %10.0f  %-12s %-12s %s" $chain [dict get $chain_domain $chain] \
    [llength $chain_order] $wire "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chain_order end]]
}
puts $channel ""
dict for {chain chain_order} $order {
  foreach name $chain_order {
    puts $channel "$chain $name"
  }
}
close $channel

# What the step did
set channel [open $reports/eco_netlist.txt w]
puts $channel "removed cells [llength $eco_removed_cells]"
puts $channel "added cells [llength $new_insts]"
puts $channel "new registers [llength $new_registers]"
puts $channel "emptied nets $emptied"
foreach inst $new_registers {
  set anchor ""
  dict for {anchor_name new_list} $inserted {
    if {$inst in $new_list} {
      set anchor $anchor_name
    }
  }
  puts $channel "register [$inst getName] clock $leaf_of([$inst getName]) reset [[[$inst findITerm RESET_B] getNet] getName] scan after $anchor"
}
close $channel

set channel [open $reports/eco_touched_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

save_stage 1_netlist
