# ECO step 1 of release 2.3: LOW_BYPASS on spare cells of release 2.2, by new connections alone

source flow/setup.tcl

read_db $::env(ECO_START)
load_layer_settings
source $::env(ECO_LOCATED)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit 8
set prefix eco2

# Nets whose pins change lose their wires before routing
set touched {}

proc eco_connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched [$net getName]
}

proc eco_net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_load_count {net} {
  return [expr {[llength [eco_loads $net]] + [llength [$net getBTerms]]}]
}

proc eco_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]}]
}

proc eco_is_tie_net {net} {
  set driver [eco_driver $net]
  return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Join points by register name. Flat names keep the RTL's: color_bypass[5][k] is bit 3 * 4 + k of the
# flattened array, R, G and B in lanes 0, 1 and 2.
set join {}
for {set lane 0} {$lane < 3} {incr lane} {
  dict set join color_bit_$lane [eco_net_named "u_correction.u_pixel_path.color_bypass\[[expr {12 + $lane}]\]"]
  foreach bit {0 1} {
    dict set join code${bit}_$lane [eco_net_named "u_correction.u_pixel_path.g_lane\[$lane\].u_lane.s3_code\[$bit\]"]
  }
}
set read_data_q [eco_net_named "u_registers.access_read_data\[5\]"]
set read_data_register [[eco_driver $read_data_q] getInst]
set read_data_d [$read_data_register findITerm D]
dict set join read_next [$read_data_d getNet]

# Copies of a signal: the register's own output and those of its clones
proc eco_copies {name} {
  global block
  set nets [list [eco_net_named $name]]
  for {set clone 0} {[set net [$block findNet ${name}_clone$clone]] ne "NULL"} {incr clone} {
    lappend nets $net
  }
  return $nets
}
set write_data_nets [eco_copies "u_ahb.access_write_data\[5\]"]

# Join points by function, from the locator: the nets of the wanted polarity
proc eco_located {key polarity} {
  global located
  set nets {}
  foreach entry $located($key) {
    lassign $entry name sense
    if {$sense == $polarity} {
      lappend nets [eco_net_named $name]
    }
  }
  if {[llength $nets] == 0} {
    error "no net carries $key with polarity $polarity"
  }
  return $nets
}
set ctrl_write_nets [eco_located ctrl_write 1]
set ctrl_select_nets [eco_located ctrl_select 1]
set strobe_n_nets [eco_located strobe 0]

# Pixel reset tree: every net that the reset synchronizer's test multiplexer reaches through buffers
set reset_nets {}
set frontier [list [[[$block findInst u_pix_reset.u_bypass] findITerm X] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend reset_nets $net
  foreach load [eco_loads $net] {
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      lappend frontier [[[$load getInst] findITerm X] getNet]
    }
  }
}

# test_mode and its buffered copies. The new flip-flops are not scanned, so in test mode the stage beside the
# pixel is held at 0, and the lanes' delta logic stays as observable as in release 2.2.
set test_mode_nets {}
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend test_mode_nets $net
  foreach load [eco_loads $net] {
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      lappend frontier [[[$load getInst] findITerm X] getNet]
    }
  }
}

# pix_clk leaves: driven from the port through buffers alone, and loading flip-flop clock pins alone
proc eco_buffered_from_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads [eco_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  set flops_only 1
  foreach load $loads {
    if {[[$load getMTerm] getName] ne "CLK" || ![eco_is_flop [$load getInst]] || [[[$load getInst] getMaster] isBlock]} {
      set flops_only 0
      break
    }
  }
  if {$flops_only && [eco_buffered_from_port $net pix_clk]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "no pix_clk leaf drives flip-flops alone through buffers alone"
}

# Free spares by kind: spare_ cells whose inputs are all on tie nets
set kinds {sg13g2_dfrbp_1 flop sg13g2_mux2_1 mux sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_inv_1 inv
  sg13g2_buf_2 buf sg13g2_xor2_1 xor}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![eco_is_tie_net [$iterm getNet]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [dict get $kinds $master] $inst
  }
}

# The patch as spare gates: name, kind, inputs as PIN SOURCE pairs. A source is another gate's PIN, a join point
# (@), tie (the pin stays on its tie cell), clock or reset.
set plan {
  {ctrl_flop   flop {D ctrl_load/X CLK clock RESET_B reset}}
  {ctrl_load   mux  {A0 ctrl_flop/Q A1 @write_data S @ctrl_write}}
  {ctrl_term   nand {A @ctrl_select B ctrl_flop/Q}}
  {ctrl_strobe nor  {A ctrl_term/Y B @strobe_n}}
  {ctrl_or     nor  {A ctrl_strobe/Y B @read_next}}
  {ctrl_read   inv  {A ctrl_or/Y}}
  {test_off    nor  {A ctrl_flop/Q_N B @test_mode}}
  {stage_1     flop {D test_off/Y CLK clock RESET_B reset}}
  {stage_2     flop {D stage_1/Q CLK clock RESET_B reset}}
  {stage_3     flop {D stage_2/Q CLK clock RESET_B reset}}
}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend plan \
    [list code_zero_$lane nor  [list A @code1_$lane B @code0_$lane]] \
    [list low_term_$lane  mux  [list A0 tie A1 code_zero_$lane/Y S stage_3/Q]] \
    [list low_4_$lane     flop [list D low_term_$lane/X CLK clock RESET_B reset]] \
    [list low_5_$lane     flop [list D low_4_$lane/Q CLK clock RESET_B reset]] \
    [list color_n_$lane   inv  [list A @color_bit_$lane]] \
    [list clear_$lane     nand [list A color_n_$lane/Y B low_5_$lane/Q_N]]
}

# Registers of the patched RTL that the flip-flops stand for, and what each gate does
set roles {
  ctrl_flop u_registers.low_bypass
  stage_1 u_correction.u_pixel_path.low_bypass_stage[1]
  stage_2 u_correction.u_pixel_path.low_bypass_stage[2]
  stage_3 u_correction.u_pixel_path.low_bypass_stage[3]
  ctrl_load {CTRL[5] load multiplexer}
  ctrl_term {CTRL[5] read, select and bit}
  ctrl_strobe {CTRL[5] read, with the strobe}
  ctrl_or {CTRL[5] read, OR into read data bit 5}
  ctrl_read {CTRL[5] read, next state of read data bit 5}
  test_off {LOW_BYPASS held off in test mode}
}
for {set lane 0} {$lane < 3} {incr lane} {
  dict set roles low_4_$lane "u_correction.u_pixel_path.g_lane\[$lane\].u_lane.s4_low_clear"
  dict set roles low_5_$lane "u_correction.u_pixel_path.g_lane\[$lane\].u_lane.s5_low_clear"
  dict set roles code_zero_$lane "lane $lane band code 0"
  dict set roles low_term_$lane "lane $lane LOW_BYPASS and band code 0"
  dict set roles color_n_$lane "lane $lane color bit, complement"
  dict set roles clear_$lane "lane $lane delta clear, color bit or s5_low_clear"
}

# Flip-flops that share a group, so that the wire between them sits on one leaf
set units {{ctrl_flop stage_1} {stage_2 stage_3} {low_4_0 low_5_0} {low_4_1 low_5_1} {low_4_2 low_5_2}}

# Loads that move to a gate's output: the read data register's D, and each color bit's loads but the scan input
set moved [dict create ctrl_read [list $read_data_d]]
for {set lane 0} {$lane < 3} {incr lane} {
  set loads {}
  foreach load [eco_loads [dict get $join color_bit_$lane]] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} {
    error "color bit of lane $lane has no load but the scan chain"
  }
  dict set moved clear_$lane $loads
}

# Candidate nets of each join point; several for the signals that have copies
set candidates [dict create write_data $write_data_nets ctrl_write $ctrl_write_nets ctrl_select $ctrl_select_nets \
  strobe_n $strobe_n_nets test_mode $test_mode_nets]
dict for {key net} $join {
  dict set candidates $key [list $net]
}

# Fixed points that pull each gate: the drivers of its join nets and the loads that it takes over
set anchors {}
set kind_of {}
set inputs_of {}
foreach entry $plan {
  lassign $entry name kind inputs
  dict set kind_of $name $kind
  dict set inputs_of $name $inputs
  set points {}
  foreach {pin source} $inputs {
    if {[string index $source 0] eq "@"} {
      foreach net [dict get $candidates [string range $source 1 end]] {
        set driver [eco_driver $net]
        if {$driver ne ""} {
          lappend points [eco_center [$driver getInst]]
        }
      }
    }
  }
  if {[dict exists $moved $name]} {
    foreach load [dict get $moved $name] {
      lappend points [eco_center [$load getInst]]
    }
  }
  dict set anchors $name $points
}

# Neighbours among the new gates, both ways
set neighbours {}
foreach entry $plan {
  lassign $entry name kind inputs
  foreach {pin source} $inputs {
    if {[regexp {^([a-z_0-9]+)/} $source -> other]} {
      dict lappend neighbours $name $other
      dict lappend neighbours $other $name
    }
  }
}

# Places: each gate at the mean of its anchors and of its neighbours' places, until they settle. Assigned
# spares stay where they are.
set place {}
proc eco_settle {rounds} {
  global plan anchors neighbours place assigned
  for {set round 0} {$round < $rounds} {incr round} {
    foreach entry $plan {
      set name [lindex $entry 0]
      if {[dict exists $assigned $name]} {
        dict set place $name [eco_center [dict get $assigned $name]]
        continue
      }
      set points [dict get $anchors $name]
      if {[dict exists $neighbours $name]} {
        foreach other [dict get $neighbours $name] {
          if {[dict exists $place $other]} {
            lappend points [dict get $place $other]
          }
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

proc eco_group_of {inst} {
  return [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] ""]
}

set assigned {}
eco_settle 40

# Flip-flops first, a unit to the nearest group with enough free flip-flops
foreach unit $units {
  set x 0.0
  set y 0.0
  foreach name $unit {
    lassign [dict get $place $name] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set target [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
  set by_group {}
  foreach inst [dict get $free flop] {
    dict lappend by_group [eco_group_of $inst] $inst
  }
  set best ""
  dict for {group members} $by_group {
    if {[llength $members] < [llength $unit]} {
      continue
    }
    set distance [eco_distance [eco_center [lindex $members 0]] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare group has [llength $unit] free flip-flops for $unit"
  }
  set members [lmap spare [lsort [lmap inst [dict get $by_group $best] {$inst getName}]] {$block findInst $spare}]
  foreach name $unit inst [lrange $members 0 [expr {[llength $unit] - 1}]] {
    dict set assigned $name $inst
    dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $inst]
  }
}

# Then each gate, in the plan's order, to the nearest free spare of its kind
eco_settle 40
foreach entry $plan {
  lassign $entry name kind
  if {[dict exists $assigned $name]} {
    continue
  }
  set target [dict get $place $name]
  set best ""
  foreach inst [dict get $free $kind] {
    set distance [eco_distance [eco_center $inst] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for $name"
  }
  dict set assigned $name $best
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  eco_settle 1
}

# Of several copies of a join point, the one nearest to the gate with a free load
proc eco_nearest {nets point} {
  global fanout_limit
  set best ""
  foreach net $nets {
    if {[eco_load_count $net] >= $fanout_limit} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set distance [eco_distance [eco_center [$driver getInst]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A clock leaf for each unit of flip-flops: of those with room for the unit whose driver lies within 150 um, the
# one with the fewest sinks, else the nearest with room
set leaf_loads {}
proc eco_leaf {point need} {
  global leaves fanout_limit dbu leaf_loads
  set near {}
  set roomy {}
  foreach net $leaves {
    set count [expr {[eco_load_count $net] + ([dict exists $leaf_loads $net] ? [dict get $leaf_loads $net] : 0)}]
    if {$count + $need > $fanout_limit} {
      continue
    }
    lappend roomy $net
    set distance [eco_distance [eco_center [[eco_driver $net] getInst]] $point]
    if {$distance <= 150 * $dbu} {
      lappend near [list $net $count $distance]
    }
  }
  if {[llength $near] > 0} {
    return [lindex [lsort -integer -index 1 [lsort -real -index 2 $near]] 0 0]
  }
  return [eco_nearest $roomy $point]
}

# Edits: the moved loads first, so that a new gate on the same net is not moved with them
set used_outputs [lmap name [dict keys $moved] {string cat $name / [expr {[dict get $kind_of $name] eq "mux" ? "X" : "Y"}]}]
foreach entry $plan {
  foreach {pin source} [lindex $entry 2] {
    if {[string match */* $source]} {
      lappend used_outputs $source
    }
  }
}
set output_net {}
foreach entry $plan {
  lassign $entry name kind
  set inst [dict get $assigned $name]
  $inst setDoNotTouch 0
  foreach pin {X Y Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && "$name/$pin" in $used_outputs} {
      set net [odb::dbNet_create $block ${prefix}_${name}_[string tolower $pin]]
      $iterm connect $net
      lappend touched [$net getName]
      dict set output_net $name/$pin $net
    }
  }
}
dict for {name loads} $moved {
  set net [dict get $output_net $name/[expr {[dict get $kind_of $name] eq "mux" ? "X" : "Y"}]]
  foreach load $loads {
    eco_connect $load $net
  }
}

set leaf_of {}
foreach unit $units {
  set x 0.0
  set y 0.0
  foreach name $unit {
    lassign [eco_center [dict get $assigned $name]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set leaf [eco_leaf [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]] [llength $unit]]
  if {$leaf eq ""} {
    error "no pix_clk leaf has room for $unit"
  }
  dict incr leaf_loads $leaf [llength $unit]
  foreach name $unit {
    dict set leaf_of $name $leaf
  }
}

set chosen {}
foreach entry $plan {
  lassign $entry name kind inputs
  set inst [dict get $assigned $name]
  set point [eco_center $inst]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$source eq "tie"} {
      continue
    } elseif {$source eq "clock"} {
      set net [dict get $leaf_of $name]
    } elseif {$source eq "reset"} {
      set net [eco_nearest $reset_nets $point]
    } elseif {[string index $source 0] eq "@"} {
      set net [eco_nearest [dict get $candidates [string range $source 1 end]] $point]
    } else {
      set net [dict get $output_net $source]
    }
    if {$net eq ""} {
      error "no net with a free load for $name/$pin ($source)"
    }
    eco_connect $iterm $net
    dict set chosen $name/$pin [$net getName]
  }
}

# Every used spare keeps its name and place; nothing else may have changed in the cell list
foreach name [dict keys $assigned] {
  set inst [dict get $assigned $name]
  if {![string match spare_* [$inst getName]]} {
    error "gate $name sits on [$inst getName], which is no spare"
  }
}

# Reports: the spare map for the hand-off and the checks, and what each connection took
set channel [open $reports/eco_spares.tsv w]
puts $channel "spare\tcell\trole\tpins"
foreach entry $plan {
  set name [lindex $entry 0]
  set inst [dict get $assigned $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[dict get $roles $name]\t[join $pins { }]"
}
close $channel

set channel [open $reports/eco_connect.txt w]
puts $channel [format "%-12s %-26s %-16s %9s %9s" gate spare group x_um y_um]
foreach entry $plan {
  set name [lindex $entry 0]
  set inst [dict get $assigned $name]
  lassign [eco_center $inst] x y
  puts $channel [format "%-12s %-26s %-16s %9.1f %9.1f" $name [$inst getName] [eco_group_of $inst] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $channel ""
dict for {pin net} $chosen {
  puts $channel [format "%-20s %s (%d loads)" $pin $net [eco_load_count [$block findNet $net]]]
}
puts $channel ""
dict for {name loads} $moved {
  puts $channel "$name takes [llength $loads] loads: [join [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] {, }]"
}
close $channel

# Not covered by scan: the new flip-flops, and the gates whose output reaches nothing but their D pins
set flops [lmap entry [lsearch -all -inline -index 1 $plan flop] {lindex $entry 0}]
set unscanned [lmap name $flops {dict get $assigned $name}]
set grown 1
while {$grown} {
  set grown 0
  foreach entry $plan {
    lassign $entry name kind
    set inst [dict get $assigned $name]
    if {$inst in $unscanned} {
      continue
    }
    set output [$inst findITerm [expr {$kind eq "mux" ? "X" : "Y"}]]
    set only_unscanned 1
    foreach load [eco_loads [$output getNet]] {
      if {[$load getInst] ni $unscanned || [[$load getMTerm] getName] in {CLK RESET_B}} {
        set only_unscanned 0
      }
    }
    if {$only_unscanned} {
      lappend unscanned $inst
      set grown 1
    }
  }
}
set channel [open $reports/eco_not_scanned.txt w]
puts $channel "not covered by scan: the ECO's flip-flops and the gates whose outputs reach only them"
foreach inst $unscanned {
  set name [lindex [dict keys [dict filter $assigned value $inst]] 0]
  puts $channel [format "%-26s %-16s %s" [$inst getName] [[$inst getMaster] getName] [dict get $roles $name]]
}
close $channel

set channel [open $reports/eco_touched_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

save_stage 1_connect
