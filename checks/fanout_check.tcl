# Sinks of every register in the final layout, a register being a cell with CLK and Q pins

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set limit $::env(FANOUT_LIMIT)

# Loads through buffers, inverters and delay cells. A repeater that drives a port counts as one sink, as in
# the cloning step. Clock and reset pins are returned apart.
proc register_sinks {net} {
  set sinks 0
  set clock_or_reset 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set output NULL
      if {[regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$pin in {CLK RESET_B SET_B}} {
        incr clock_or_reset
      } elseif {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend pending $output
      } else {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
  }
  return [list $sinks $clock_or_reset]
}

set registers 0
set excluded 0
set over {}
set largest 0
set largest_name ""
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {[$inst findITerm CLK] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr registers
  lassign [register_sinks [$output getNet]] sinks clock_or_reset
  if {$clock_or_reset > 0} {
    incr excluded
    continue
  }
  if {$sinks > $largest} {
    set largest $sinks
    set largest_name [$inst getName]
  }
  if {$sinks > $limit} {
    lappend over "[$inst getName] ($sinks)"
  }
}

set verdict [expr {$registers > 0 && [llength $over] == 0 ? "PASS" : "FAIL"}]
set detail "largest $largest sinks at $largest_name, limit $limit, [llength $over] of $registers registers over it"
if {[llength $over] > 0} {
  append detail " ([join [lrange $over 0 4] {, }])"
}
puts "$verdict fanout: $detail, $excluded registers that drive clock or reset pins left out"
if {$verdict eq "FAIL"} {
  exit 1
}
