# ECO step 2 of release 2.3: routes for the nets whose pins changed, every other wire kept

source flow/setup.tcl
source flow/corners.tcl

read_db $results/1_connect.odb
load_layer_settings
set_extraction_rules_file $extraction_rules
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]

# Only the touched nets lose their wires, so the detailed router keeps every other route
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

proc route_globally {args} {
  tee -variable text $args
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "global route printed no congestion table"
  }
  if {$total > 0 && [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $text]} {
    puts "global route: $total tracks over the adjusted capacity, all on edges with free tracks"
    return 0
  }
  return $total
}
set overflow [route_globally global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose]
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports/eco_congestion.rpt"
}

# Antennas are cured by the detailed router and by metal bridges alone, since a diode is a new cell
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

# Timing on the extracted routes
extract_parasitics -for_timing
reload_constraints
report_stage eco_route

# Each new gate's output: the worst setup path at the slow corner and hold path at the fast one through it
set channel [open $reports/eco_paths.txt w]
puts $channel [format "%-36s %10s %10s" pin setup_ns hold_ns]
set fields {}
foreach line [lrange [split [string trim [read [open $reports/eco_spares.tsv]]] "\n"] 1 end] {
  lassign [split $line "\t"] spare cell role pins
  foreach pin {X Y Q Q_N} {
    set iterm [[$block findInst $spare] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sta_pin [sta::db_to_sta_pin $iterm]
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    puts $channel [format "%-36s %10.3f %10.3f" $spare/$pin $setup $hold]
  }
}
close $channel
foreach line [lrange [split [string trim [read [open $reports/eco_spares.tsv]]] "\n"] 1 end] {
  lassign [split $line "\t"] spare cell
  foreach pin {X Y Q Q_N} {
    set iterm [[$block findInst $spare] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      report_checks -through [sta::db_to_sta_pin $iterm] -path_delay max -scenes func_slow -format end \
        >> $reports/eco_paths_setup.txt
      report_checks -through [sta::db_to_sta_pin $iterm] -path_delay min -scenes func_fast -format end \
        >> $reports/eco_paths_hold.txt
    }
  }
}

set channel [open $reports/route_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_wire_length -summary > $reports/route_wire_length.txt

if {$violations > 0 || $antennas > 0} {
  save_stage 2_route_failed
  error "the ECO's routes leave $violations router and $antennas antenna violations"
}
save_stage 5_route
