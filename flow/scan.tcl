# Scan flip-flops and chains

set scan_chain_count 8

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Each flip-flop is rebuilt under its own name with the scan twin as master, because the twin has two more
# pins and the database swaps masters only between cells with equal pin lists.
proc scan_swap {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
      continue
    }
    if {[$master getName] in [dict values $scan_twins]} {
      continue
    }
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
  }
  return $swapped
}

# Clock port behind a clock pin, through clock gates and buffers, with inverters marking the falling edge
proc scan_clock_domain {iterm} {
  set edge ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]$edge"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *inv* $cell]} {
      set edge [expr {$edge eq "" ? " falling" : ""}]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return "unclocked"
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Address, write data, read data and error flag held across the register access handshake
proc scan_holding_register {inst} {
  return [regexp {^(u_ahb\.access_(address|write)|u_registers\.access_(read_data|error))} [$inst getName]]
}

proc scan_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine through one side of a strip, in bands of 15 um, north to south or back
proc scan_serpentine {units locations downward} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $locations $unit] x y
    set band [expr {int(floor($y / 15.0))}]
    if {$downward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_stitch {report} {
  global scan_chain_count
  set block [ord::get_db_block]

  # Scan flip-flops, their domains and synchronizer first stages
  set flops {}
  set domain_of {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[$scan_in getNet] ne "NULL"} {
      error "[$inst getName] is already stitched"
    }
    lappend flops $inst
    dict set domain_of $inst [scan_clock_domain [$inst findITerm CLK]]
  }

  # A first stage is a flip-flop whose data comes straight from another domain's flip-flop, or the first of
  # a two-flop synchronizer by name. Its second stage follows it in the chain so the chain never ends on it.
  set follower {}
  foreach inst $flops {
    set data_net [[$inst findITerm D] getNet]
    set first_stage [regexp {\.stage1\$} [$inst getName]]
    if {$data_net ne "NULL"} {
      foreach iterm [$data_net getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $domain_of $source]
            && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
          set first_stage 1
        }
      }
    }
    if {!$first_stage} {
      continue
    }
    set loads {}
    foreach iterm [[scan_output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $domain_of [$iterm getInst]]
          && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads [$iterm getInst]
      }
    }
    set second ""
    if {[llength $loads] == 1} {
      set second [lindex $loads 0]
    }
    dict set follower $inst $second
  }

  # Units of one flip-flop, or a first stage and its second stage
  set units {}
  set locations {}
  set absorbed {}
  dict for {first second} $follower {
    if {$second ne "" && ![dict exists $follower $second] && ![dict exists $absorbed $second]
        && [dict get $domain_of $second] eq [dict get $domain_of $first]} {
      dict set absorbed $second $first
    }
  }
  foreach inst $flops {
    if {[dict exists $absorbed $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      set second [dict get $follower $inst]
      if {$second ne "" && [dict exists $absorbed $second] && [dict get $absorbed $second] eq $inst} {
        lappend members $second
      }
    }
    dict lappend units [dict get $domain_of $inst] $members
    dict set locations $members [scan_location $inst]
  }

  # Chains for each domain, in proportion to its flip-flops, at least one each
  set domains [lsort [dict keys $units]]
  set total [llength $flops]
  if {[llength $domains] > $scan_chain_count} {
    error "[llength $domains] clock domains for $scan_chain_count chains"
  }
  set shares {}
  set assigned 0
  foreach domain $domains {
    set count [llength [join [dict get $units $domain]]]
    set share [expr {max(1, int(floor($scan_chain_count * double($count) / $total)))}]
    dict set shares $domain $share
    incr assigned $share
  }
  while {$assigned < $scan_chain_count} {
    set best ""
    foreach domain $domains {
      set count [llength [join [dict get $units $domain]]]
      set load [expr {double($count) / [dict get $shares $domain]}]
      if {$best eq "" || $load > $best_load} {
        set best $domain
        set best_load $load
      }
    }
    dict incr shares $best
    incr assigned
  }

  # Strips of equal count from west to east. Each chain runs south on its strip's west side and back north
  # on the east side, so that both ends lie near the scan ports on the north edge.
  set chains {}
  foreach domain $domains {
    set sorted {}
    foreach unit [dict get $units $domain] {
      lappend sorted [list [lindex [dict get $locations $unit] 0] $unit]
    }
    set sorted [lsort -real -index 0 $sorted]
    set strips [dict get $shares $domain]
    set flop_count [llength [join [dict get $units $domain]]]
    set strip 0
    set members {}
    set taken 0
    foreach entry $sorted {
      set unit [lindex $entry 1]
      lappend members $unit
      incr taken [llength $unit]
      if {$taken >= ($strip + 1) * double($flop_count) / $strips && $strip < $strips - 1} {
        lappend chains [list $domain $members]
        set members {}
        incr strip
      }
    }
    if {[llength $members] > 0} {
      lappend chains [list $domain $members]
    }
  }

  set ordered_chains {}
  foreach chain $chains {
    lassign $chain domain members
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set order [join [concat [scan_serpentine $west $locations 1] [scan_serpentine $east $locations 0]]]

    # Nor does a chain end on a holding register of a qualified crossing. Its path to the other clock is
    # bounded by a max delay in every mode, which the scan output's budget against that clock then breaks.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      set inst [lindex $order $index]
      if {![dict exists $follower $inst] && ![scan_holding_register $inst]} {
        break
      }
    }
    if {$index < $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    set sum_x 0.0
    foreach inst $order {
      set sum_x [expr {$sum_x + [lindex [scan_location $inst] 0]}]
    }
    lappend ordered_chains [list [expr {$sum_x / max(1, [llength $order])}] $domain $order]
  }
  set ordered_chains [lsort -real -index 0 $ordered_chains]
  if {[llength $ordered_chains] != $scan_chain_count} {
    error "[llength $ordered_chains] chains built for $scan_chain_count"
  }

  # Chain k runs from scan_in[k] to scan_out[k], and the port pairs take the chains in order from west to east
  set pairs {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set x 0.0
    foreach kind {scan_in scan_out} {
      set bterm [$block findBTerm "$kind\[$index\]"]
      if {$bterm eq "NULL"} {
        error "port $kind\[$index\] is missing"
      }
      foreach pin [$bterm getBPins] {
        set x [expr {$x + [[$pin getBBox] xMin]}]
      }
    }
    lappend pairs [list $x $index]
  }
  set pairs [lsort -real -index 0 $pairs]

  # Connections
  set channel [open $report w]
  puts $channel [format "%-5s %-10s %7s %10s  %-12s %-12s %s" chain domain length wire_um scan_in scan_out "last flip-flop"]
  set order_lines {}
  foreach chain $ordered_chains pair $pairs {
    lassign $chain center domain order
    set port_index [lindex $pair 1]
    set in_port [$block findBTerm "scan_in\[$port_index\]"]
    set out_port [$block findBTerm "scan_out\[$port_index\]"]

    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $net
    }
    set wire 0.0
    set previous [scan_location [lindex $order 0]]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $inst]
      set here [scan_location $inst]
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
      lappend order_lines "$port_index [$inst getName]"
    }

    # the output port leaves its tie cell for the last flip-flop
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }

    puts $channel [format "%-5d %-10s %7d %10.0f  %-12s %-12s %s" $port_index $domain [llength $order] $wire \
      [$in_port getName] [$out_port getName] [[lindex $order end] getName]]
  }
  puts $channel ""
  puts $channel [join $order_lines "\n"]
  close $channel
  return $total
}
