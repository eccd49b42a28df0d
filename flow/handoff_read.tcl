# Hand-off netlist, SPEF and SDC of one mode read at one corner with the kit's Liberty, as a chip team
# would read them

source [file join [file dirname [info script]] handoff_timing.tcl]

read_kit_liberty $corner 1
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/$design.spef
read_sdc_strictly $::env(HANDOFF_SDC)

puts [format "PASS sdc: %s at %s, %d clocks, worst setup %.3f ns, worst hold %.3f ns" \
  [file tail $::env(HANDOFF_SDC)] $corner [llength [all_clocks]] \
  [worst_slack -max] [worst_slack -min]]

if {[info exists ::env(HANDOFF_FIGURES)]} {
  write_port_figures $::env(HANDOFF_FIGURES)
}
