# Each output of a used spare on a finished layout and its SPEF: the worst setup slack at the slow corner and
# hold slack at the fast one through it, at the pixel period of PIX_PERIOD

source flow/setup.tcl
source flow/corners.tcl

read_db $::env(PATHS_DB)
load_layer_settings
set ::clock_tree_built 1
load_scenes
read_spef $::env(PATHS_SPEF)
reload_constraints

set block [ord::get_db_block]
set channel [open $::env(PATHS_SPARE_MAP)]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

set out [open $::env(PATHS_REPORT) w]
puts $out "pix_clk period $::env(PIX_PERIOD) ns"
puts $out [format "%-28s %-44s %9s %9s" pin role setup_ns hold_ns]
foreach row $rows {
  lassign [split $row "\t"] spare cell role
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "spare $spare is not in $::env(PATHS_DB)"
  }
  foreach pin {X Y Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sta_pin [sta::db_to_sta_pin $iterm]
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    if {$setup eq "" || $hold eq ""} {
      error "$spare/$pin is on no timed path"
    }
    puts $out [format "%-28s %-44s %9.3f %9.3f" $spare/$pin $role $setup $hold]
  }
}
close $out
