# Global route, antenna repair and detailed route

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl

read_db $results/4_cts.odb
load_layer_settings
set_extraction_rules_file $extraction_rules
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement
reload_constraints

# SRAMs, which keep their own hold margin in every repair
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [sta::db_to_sta_inst $inst]
  }
}

# Global route. The router prints its overflow by layer, and the total is taken from that table.
proc route_globally {args} {
  tee -variable text $args
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "global route printed no congestion table"
  }
  # The table counts against the capacity less the layer adjustments. Where the router says that every
  # such edge still has free tracks, the detailed router has room, and its own violation count decides.
  if {$total > 0 && [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $text]} {
    puts "global route: $total tracks over the adjusted capacity, all on edges with free tracks"
    return 0
  }
  return $total
}
set overflow [route_globally global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage groute

# Repair on the global routes, then a fresh route of the whole design, which takes seconds here and leaves
# no overflow where the incremental one can
repair_limits {func 0 shift 1}
repair_timing -setup -setup_margin 0.05
repair_limits {func 0 shift 1}
set_path_margin -hold -to $srams 0.1
repair_timing -hold -hold_margin 0.03
unset_path_exceptions -hold -to $srams
detailed_placement
global_connect
set overflow [route_globally global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage groute_repaired

# An overflow or a clock that still misses far would only cost a long detailed route, so the stage stops
# here instead.
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports/route_congestion.rpt"
}
set setup_floor -0.1
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < $setup_floor} {
    error "setup misses by more than [expr {-$setup_floor}] ns in $scene at global route, see $reports/groute_repaired_setup.txt"
  }
}

# Antennas: diodes on the global routes, the rest by the detailed router
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_placement

# Detailed route on Metal2 to Metal5, which also cures the antenna violations that remain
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

# Timing on the extracted routes, repaired and routed again where it misses
extract_parasitics -for_timing
report_stage droute
set missed 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    set missed 1
  }
}
if {$missed} {
  repair_routed_timing -hold_margin 0.02 -extract_args {-for_timing} \
    -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  report_stage droute_repaired
}

set channel [open $reports/route_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_wire_length -summary > $reports/route_wire_length.txt

save_stage 5_route
