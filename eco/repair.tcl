# ECO step 3: hold on the registers that the patch added or changed, then routes for what the repair touched

source flow/setup.tcl
source flow/corners.tcl

read_db $results/2_route.odb
load_layer_settings
set_extraction_rules_file $extraction_rules
set ::clock_tree_built 1
load_scenes
extract_parasitics -for_timing
reload_constraints
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A register whose data input holds by less than the target gets a delay cell in front of it, as close to the
# pin as a free site allows. The new registers of a pipeline sit on different leaves of the tree, so a path
# between two of them can be as short as one wire.
set hold_target 0.1
set delay_cell sg13g2_dlygate4sd3_1
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set inserted {}

# Data and scan inputs that the patch changed: those of the new registers, the data inputs of the changed ones,
# and the scan inputs that now follow a new register
set endpoints {}
foreach entry $eco_registers {
  lassign $entry name kind
  set inst [$block findInst $name]
  lappend endpoints [$inst findITerm D]
  if {$kind eq "new"} {
    lappend endpoints [$inst findITerm SCD]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend endpoints $iterm
      }
    }
  }
}

foreach iterm [lsort -unique $endpoints] {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "pin $pin_name is not in the timer"
  }
  set slack [get_property $pin slack_min]
  if {$slack >= $hold_target} {
    continue
  }
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set old_net [$iterm getNet]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
    -buffer_name eco1_hold -net_name eco1_hold_net
  lappend touched [$old_net getName] [[$iterm getNet] getName]
  lappend inserted [list $pin_name $slack]
}

# New cells alone are legalized
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} {
    $inst setPlacementStatus [dict get $release_status $name]
  }
}
check_placement -verbose

set channel [open $reports/eco_hold.txt w]
puts $channel "delay cells [llength $inserted] ($delay_cell) for a hold target of $hold_target ns"
foreach entry $inserted {
  puts $channel [format "%-70s %8.3f" {*}$entry]
}
close $channel

# Routes for the nets whose pins changed
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $reports/eco_touched_nets.txt a]
puts $channel [join [lsort -unique $touched] "\n"]
close $channel

if {[llength $touched] > 0} {
  global_route -allow_congestion -congestion_report_file $reports/eco_repair_congestion.rpt
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  # nothing was routed here, so the route step's count stands
  set channel [open $reports/route_summary.txt]
  regexp {router violations (\d+)} [read $channel] -> violations
  close $channel
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

extract_parasitics -for_timing
reload_constraints
report_stage eco_repair

set channel [open $reports/route_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_wire_length -summary > $reports/route_wire_length.txt

save_stage 5_route
