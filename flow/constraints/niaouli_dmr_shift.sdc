# Scan shift mode, with both clocks from the tester at 25 MHz

set pix_period 40.0
set ahb_period 40.0

# Scan is on and the reset pins drive the flip-flops directly.
set scan_mode 1

source [file join [file dirname [info script]] niaouli_dmr_common.sdc]

# scan ports
# The chains are stitched by placement and each keeps to one clock, which the port does not tell, so every scan
# port is budgeted against both clocks.
foreach clock {pix_clk ahb_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 10.0 -add_delay [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_in* scan_en}]
  set_output_delay {*}$outside -max 10.0 -add_delay [get_ports {scan_out*}]
  set_output_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_out*}]
}
