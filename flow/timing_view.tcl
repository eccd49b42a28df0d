# Liberty view of the block at one corner, in a session with only that corner's libraries

set design niaouli_dmr
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(FLOW_RESULTS)
set corner $::env(VIEW_CORNER)

# The SRAMs' views come from the kit for their capacitance limits
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit_srams/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $kit_srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit_srams/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
    read_liberty $kit_srams/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  }
  default {
    error "no corner $corner"
  }
}

read_db $results/final.odb
read_spef $results/final.spef

# Functional constraints without the drivers of the inputs, which the model would otherwise count into every
# arc from a port. The chip's own drivers take their place.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
