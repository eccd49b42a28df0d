# Functional mode

# The layout is built and signed off at 8 ns for the 125 MHz grade. The 100 MHz grade's sign-off and
# hand-off read this file with PIX_PERIOD set to 10, which changes nothing else.
set pix_period 8.0
if {[info exists ::env(PIX_PERIOD)]} {
  set pix_period $::env(PIX_PERIOD)
}
set ahb_period 20.0

# Scan is off and the reset synchronizers are in the path.
set scan_mode 0

source [file join [file dirname [info script]] niaouli_dmr_common.sdc]

# scan ports, once the chains are stitched after placement
if {[llength [get_fanout -from [get_ports {scan_in*}] -endpoints_only]]} {
  # Nothing outside drives scan_in in step with a clock while scan_en is low, so its paths are only bounded.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in*}]
  set_false_path -hold -from [get_ports {scan_in*}]
  # Nothing outside samples scan_out in step with a clock while scan_en is low, so its paths are only bounded.
  set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out*}]
  set_false_path -hold -to [get_ports {scan_out*}]
}
