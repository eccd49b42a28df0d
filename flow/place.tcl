# Placement

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

read_db $results/1_floorplan.odb
load_layer_settings
read_constraints

# SRAM read data goes straight into the capture registers. The SRAM views give their outputs a capacitance
# limit that no load meets, so repair would otherwise put a buffer on every read data net.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]

# The cells fill about a quarter of the free rows, so a target density above that lets the logic gather
# along its connections instead of spreading over the whole core.
set density 0.6
global_placement -timing_driven -density $density

# Chains by location, then placement again with the scan nets in. The constraints bound the scan ports only
# once they reach flip-flops, so they are read again and judged with the chains whole.
scan_stitch $reports/scan_chains.txt
read_constraints
check_constraints $reports/place_constraints.txt
global_placement -timing_driven -incremental -density $density

# Port buffers. Inputs held by case analysis get none from buffer_ports, so they are buffered by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  }
}

# Slew, capacitance and fanout, which also builds the scan enable and reset trees
repair_design
global_connect

detailed_placement
improve_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_timing_summary $reports/place_timing.txt
report_design_area > $reports/place_area.txt

save_stage 2_place
