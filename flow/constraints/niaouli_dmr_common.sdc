# Clocks, port budgets and crossings of both modes, after the mode file has set pix_period, ahb_period and scan_mode

# pix_clk
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# ahb_clk
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_en selects the scan input of every flip-flop and opens every clock gate, so the functional mode holds it
# low and the shift mode high.
set_case_analysis $scan_mode [get_ports scan_en]
# test_mode switches the reset synchronizers' outputs to the reset pins, which only the shift mode does.
set_case_analysis $scan_mode [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports coef_ready]

source /opt/signoff/sdc.tcl

# pixel input, west edge
set pix_outside [at_mean_arrival pix_clk]
set_input_delay {*}$pix_outside -max 4.0 [get_ports {pix_in_*}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {pix_in_*}]

# pixel output, east edge
set_output_delay {*}$pix_outside -max 4.5 [get_ports {pix_out_*}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {pix_out_*}]

# coefficient stream, north edge
set_input_delay {*}$pix_outside -max 5.5 [get_ports {coef_data* coef_valid coef_last}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {coef_data* coef_valid coef_last}]
set_output_delay {*}$pix_outside -max 5.5 [get_ports coef_ready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports coef_ready]

# AHB bus and its reset
# The bus releases ahb_rst_n on an ahb_clk edge, so it is timed like the bus, recovery and removal included.
set ahb_outside [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports -filter {direction == input} {ahb_h* ahb_rst_n}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Crossings and unclocked inputs are bounded to the 8 ns pixel period of the 125 MHz grade in both modes and
# at either grade. The request and the acknowledge get half of it each, because the access lengths of the
# specification hold only while their two delays add up to less than 10 ns at a 100 MHz pixel clock.
set crossing_bound 8.0
set handshake_bound 4.0

# pixel reset
# pix_rst_n has no clock. It reaches the two reset synchronizers, and in test mode every flip-flop of the pixel
# domain, so its delay is bounded and its removal is left to the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# AHB to pixel domain
# The request enters a two-flop synchronizer, so its path is only bounded and has no hold check.
set request_sync [get_pins {u_registers.u_request_sync.stage1*/D}]
set_max_delay $handshake_bound -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync
# Address, direction and write data are held while the request is high, and the pixel side reads them two
# synchronizer stages after the request, so a path of one pixel period is safe and hold does not apply.
set ahb_holding [get_cells {u_ahb.access_address* u_ahb.access_write*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ahb_holding -to [get_clocks pix_clk]
set_false_path -hold -from $ahb_holding -to [get_clocks pix_clk]

# pixel to AHB domain
# The acknowledge enters a two-flop synchronizer, so its path is only bounded and has no hold check.
set acknowledge_sync [get_pins {u_ahb.u_acknowledge_sync.stage1*/D}]
set_max_delay $handshake_bound -ignore_clock_latency -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync
# Read data and the error flag are held until the next access, and the slave reads them two synchronizer stages
# after the acknowledge, so a path of one pixel period is safe and hold does not apply.
set pix_holding [get_cells {u_registers.access_read_data* u_registers.access_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $pix_holding -to [get_clocks ahb_clk]
set_false_path -hold -from $pix_holding -to [get_clocks ahb_clk]
