# Liberty view of the block at one corner and in one mode, in a session with only that corner's libraries

set design niaouli_dmr
set results $::env(FLOW_RESULTS)
set corner $::env(VIEW_CORNER)

# The kit's own cell and SRAM views, which a chip team reads around the block. The platform's copy of the
# cell views gives each pin one capacitance where the kit gives a range, so a view made from it put the
# clock-to-output times of the block up to 36 ps away from its netlist timed with the kit's views.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cells slow_1p08V_125C
    set srams slow_1p08V_125C
  }
  fast {
    set cells fast_1p32V_m40C
    set srams fast_1p32V_m55C
  }
  default {
    error "no corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}

read_db $results/final.odb
read_spef $results/final.spef

# The mode's constraints without the drivers of the inputs, which the model would otherwise count into every
# arc from a port. The chip's own drivers take their place.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell

set view $::env(VIEW_FILE)
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $design $view
