# Register cloning from placed timing

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

read_db $results/2_place.odb
load_layer_settings
read_constraints
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_sinks 24

proc repeater_output {inst} {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $cell]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

proc free_name {base kind} {
  global block
  set name $base
  set suffix 1
  while {[$block find$kind $name] ne "NULL"} {
    set name "${base}_$suffix"
    incr suffix
  }
  return $name
}

proc pin_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e6} {
    return "none"
  }
  return [format %.3f $slack]
}

proc location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sinks of a register: the loads of its output, looking through the buffers and inverters that synthesis and
# repair built, each with its polarity. A repeater that drives a port is the port's own and counts as a sink.
proc register_sinks {net} {
  set sinks {}
  set repeaters {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [repeater_output $inst] output inverts
      if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
        lappend repeaters $inst
        lappend pending [$output getNet] [expr {$polarity ^ $inverts}]
      } else {
        lappend sinks [list $iterm $polarity]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list $bterm $polarity]
    }
  }
  return [list $sinks $repeaters]
}

proc cloneable {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    return 0
  }

  # synchronizer stages stay single
  return [expr {![regexp {\.stage[12]\$} [$inst getName]]}]
}

# Groups of even size by recursive bisection along the wider spread
proc split_sinks {entries groups} {
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_groups) / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

set copies {}
set round 0
while {1} {
  incr round

  # Registers over the limit
  set candidates {}
  foreach inst [$block getInsts] {
    if {![cloneable $inst]} {
      continue
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [register_sinks [$output getNet]] sinks repeaters
    if {[llength $sinks] > $max_sinks} {
      lappend candidates [list $inst [llength $sinks]]
    }
  }
  puts "clone round $round: [llength $candidates] registers drive more than $max_sinks sinks"
  if {[llength $candidates] == 0} {
    break
  }
  if {$round > 5} {
    error "[llength $candidates] registers still drive more than $max_sinks sinks"
  }

  # Slack before any change, since each edit would have the timer start again
  set slack_before {}
  foreach candidate $candidates {
    set source [lindex $candidate 0]
    dict set slack_before $source [pin_slack [$source findITerm Q]]
  }

  # Sinks are gathered again for each register, because copying an earlier one can add scan inputs to it
  foreach candidate $candidates {
    set source [lindex $candidate 0]
    set source_name [$source getName]
    set source_output [$source findITerm Q]
    set before [dict get $slack_before $source]
    lassign [register_sinks [$source_output getNet]] sinks repeaters

    # The scan path into the next flip-flop and any port stay on the source
    set placed {}
    set kept {}
    foreach sink $sinks {
      lassign $sink pin polarity
      if {[string match *dbBTerm* $pin] || [[$pin getMTerm] getName] eq "SCD"} {
        if {$polarity} {
          error "[$source getName] reaches a scan input or port through an inverter"
        }
        lappend kept $pin
      } else {
        lappend placed [list $pin {*}[location $pin] $polarity]
      }
    }
    set groups 1
    while {ceil(double([llength $placed]) / $groups) + [llength $kept] > $max_sinks} {
      incr groups
    }
    set partition [split_sinks $placed $groups]

    # The source keeps the group nearest to it
    lassign [location $source_output] source_x source_y
    set nearest 0
    set best_distance ""
    set index 0
    foreach group $partition {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set centers($index) [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set distance [expr {abs([lindex $centers($index) 0] - $source_x) + abs([lindex $centers($index) 1] - $source_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }

    # Sinks leave the repeater tree, which is then removed
    foreach entry $placed {
      [lindex $entry 0] disconnect
    }
    foreach pin $kept {
      if {![string match *dbBTerm* $pin]} {
        $pin disconnect
      }
    }
    foreach repeater $repeaters {
      set repeater_net [[lindex [repeater_output $repeater] 0] getNet]
      odb::dbInst_destroy $repeater
      if {$repeater_net ne "NULL" && [llength [$repeater_net getITerms]] == 0 && [llength [$repeater_net getBTerms]] == 0} {
        odb::dbNet_destroy $repeater_net
      }
    }

    # Each group but the source's gets a copy of the register with the same inputs, so the copy holds the
    # same value in every mode, shift included.
    set source_net [$source_output getNet]
    set index 0
    foreach group $partition {
      if {$index == $nearest} {
        set net $source_net
        set owner $source
      } else {
        set owner [odb::dbInst_create $block [$source getMaster] [free_name "${source_name}_clone$index" Inst]]
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$owner findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block [free_name "[$source_net getName]_clone$index" Net]]
        [$owner findITerm Q] connect $net
        lassign $centers($index) x y
        $owner setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $owner setPlacementStatus PLACED
      }
      # sinks that took the inverted value get one inverter beside them
      set inverted {}
      foreach entry $group {
        if {[lindex $entry 3]} {
          lappend inverted $entry
        } else {
          [lindex $entry 0] connect $net
        }
      }
      if {[llength $inverted] > 0} {
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] [free_name "[$owner getName]_inverter" Inst]]
        set inverted_net [odb::dbNet_create $block [free_name "[$net getName]_inverted" Net]]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $inverted {
          [lindex $entry 0] connect $inverted_net
          set sum_x [expr {$sum_x + [lindex $entry 1]}]
          set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        $inverter setLocation [expr {round($sum_x / [llength $inverted] * $dbu)}] \
          [expr {round($sum_y / [llength $inverted] * $dbu)}]
        $inverter setPlacementStatus PLACED
      }
      lappend copies [list $source_name [llength $sinks] $owner [llength $group] $before]
      incr index
    }
    foreach pin $kept {
      if {![string match *dbBTerm* $pin]} {
        $pin connect $source_net
      }
    }
  }

  # Buffer trees for the smaller nets, and legal positions for the copies
  global_connect
  repair_limits
  detailed_placement
}

improve_placement
check_placement
estimate_parasitics -placement

# Report: each register that drives a group of sinks, the source's sinks before cloning, and the slack at its
# output before cloning and now
set sources {}
set lines {}
set worst_before ""
set worst_after ""
foreach entry $copies {
  lassign $entry source_name total owner sink_count before
  dict set sources $source_name $total
  set after [pin_slack [$owner findITerm Q]]
  foreach {name value} [list worst_before $before worst_after $after] {
    if {$value ne "none" && ([set $name] eq "" || $value < [set $name])} {
      set $name $value
    }
  }
  lappend lines [format "%-60s %5d %-70s %5d %9s %9s" $source_name $total [$owner getName] $sink_count $before $after]
}
set channel [open $reports/clone_report.txt w]
puts $channel "registers cloned    [dict size $sources]"
puts $channel "copies added        [expr {[llength $copies] - [dict size $sources]}]"
puts $channel "sink limit          $max_sinks"
puts $channel "largest fanout      [lindex [lsort -integer [dict values $sources]] end] sinks before cloning"
puts $channel "worst output slack  $worst_before ns before, $worst_after ns after"
puts $channel ""
puts $channel [format "%-60s %5s %-70s %5s %9s %9s" source sinks register sinks before_ns after_ns]
puts $channel [join $lines "\n"]
close $channel

report_timing_summary $reports/clone_timing.txt
report_design_area > $reports/clone_area.txt
save_stage 3_clone

# Congestion at global route, for the report only
global_route -allow_congestion -verbose -congestion_report_file $reports/clone_congestion.rpt
