# Fill, the final database and the reports on its extracted routes

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl

read_db $results/5_route.odb
load_layer_settings
set ::clock_tree_built 1
load_scenes

# Fill cells alone, since the kit's decap cells break its Metal1 spacing rule next to some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's checker on the filled rows
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]

# Database and DEF go out before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fill_cells $results/final.v

# Timing on the extracted routes, with the port budgets taken from them
extract_routes $results/final.spef
reload_constraints
report_stage final
foreach mode $modes {
  write_sdc -mode $mode $results/final_$mode.sdc
}

write_abstract_lef $results/final.lef

# Lead of each SRAM's clock over its capture registers on the extracted routes
set channel [open $reports/final_sram_clocks.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    puts $channel [format "%-64s clock %.3f ns  lead %+.3f ns" [$inst getName] $arrival \
      [expr {[capture_arrival $inst] - $arrival}]]
  }
}
close $channel

set channel [open $reports/final_summary.txt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
close $channel
report_wire_length -summary > $reports/final_wire_length.txt
report_design_area > $reports/final_area.txt
