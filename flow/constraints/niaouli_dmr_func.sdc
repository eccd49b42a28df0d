# Functional mode

set pix_period 10.0
set ahb_period 20.0

# Scan is off and the reset synchronizers are in the path.
set scan_mode 0

source [file join [file dirname [info script]] niaouli_dmr_common.sdc]

# scan ports, once the chains are stitched after placement
if {[llength [get_fanout -from [get_ports {scan_in*}] -endpoints_only]]} {
  # The chains shift only with scan_en high, which this mode holds low, so scan_in reaches no flip-flop's Q.
  set_false_path -from [get_ports {scan_in*}]
  # Nothing outside samples scan_out while scan_en is low.
  set_false_path -to [get_ports {scan_out*}]
}
