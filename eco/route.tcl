# ECO step 2: routes for the nets whose pins changed, the release's wires kept

source flow/setup.tcl
source flow/corners.tcl

read_db $results/1_netlist.odb
load_layer_settings
set_extraction_rules_file $extraction_rules
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]

# Only the touched nets lose their wires, so the detailed router keeps every other route as it is
set channel [open $reports/eco_touched_nets.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "wires removed from $unwired of [llength $touched] touched nets"

# Guides for every net, then detailed routes for those without wires
proc route_globally {args} {
  tee -variable text $args
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "global route printed no congestion table"
  }
  return $total
}
set overflow [route_globally global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose]
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports/eco_congestion.rpt"
}

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

# Timing on the extracted routes
extract_parasitics -for_timing
reload_constraints
report_stage eco_route

set channel [open $reports/route_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_wire_length -summary > $reports/route_wire_length.txt

save_stage 2_route
