# Each mode's constraints of the finished block at another grade's pixel period, written as the finish stage
# writes them, for the hand-off

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl

read_db $results/final.odb
load_layer_settings
set ::clock_tree_built 1
load_scenes

# The port budgets count from the mean clock arrival, so the routes' parasitics come first
read_spef $results/final.spef
set ::env(PIX_PERIOD) $::env(GRADE_PERIOD)
reload_constraints

foreach mode $modes {
  write_sdc -mode $mode $results/final_${mode}_$::env(GRADE).sdc
}
