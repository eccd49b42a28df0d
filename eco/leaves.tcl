# Clock leaves that the ECO loads: arrival, skew and hold at their sinks, on a finished layout and its SPEF

source flow/setup.tcl
source flow/corners.tcl

read_db $::env(LEAVES_DB)
load_layer_settings
set ::clock_tree_built 1
load_scenes
read_spef $::env(LEAVES_SPEF)
reload_constraints

set block [ord::get_db_block]
set channel [open $::env(LEAVES_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

set out [open $::env(LEAVES_REPORT) w]
puts $out [format "%-26s %5s %10s %10s %10s %10s %10s" leaf sinks mean_slow skew_slow mean_fast skew_fast hold_ns]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf $name is not in $::env(LEAVES_DB)"
  }
  set slow {}
  set fast {}
  set hold 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
    set inst [$iterm getInst]
    foreach data {D SCD} {
      set data_iterm [$inst findITerm $data]
      if {$data_iterm ne "NULL" && [$data_iterm getNet] ne "NULL"} {
        set slack [get_property [sta::db_to_sta_pin $data_iterm] slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  if {[llength $slow] == 0} {
    error "leaf $name has no sink"
  }
  set mean_slow [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set mean_fast [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
  set skew_slow [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
  set skew_fast [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
  puts $out [format "%-26s %5d %10.3f %10.3f %10.3f %10.3f %10.3f" $name [llength $slow] $mean_slow $skew_slow \
    $mean_fast $skew_fast $hold]
}
close $out
