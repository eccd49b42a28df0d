# The block's LEF and Liberty view of one corner read on their own, with the port budgets of one mode around
# the block as one cell

source [file join [file dirname [info script]] handoff_timing.tcl]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $handoff/$design.lef
read_kit_liberty $corner 0
read_liberty $::env(HANDOFF_VIEW)

# Wrapper with one port for each signal pin of the LEF, joined to the block's pin of the same name
set master [[ord::get_db] findMaster $design]
set buses {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$terminal getName]
  set bit {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if {![dict exists $buses $name]} {
    dict set buses $name bits {}
  }
  dict set buses $name direction [string tolower [$terminal getIoType]]
  dict set buses $name bits [concat [dict get $buses $name bits] $bit]
}
set ports {}
set declarations {}
set connections {}
dict for {name bus} $buses {
  set bits [dict get $bus bits]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend ports $name
  lappend declarations "  [dict get $bus direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(HANDOFF_WRAPPER)
set channel [open $wrapper w]
puts $channel "module ${design}_view ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_view

# Budgets of the mode from its hand-off SDC: clocks, derates, case analysis, drivers, loads, port delays and
# the exceptions that name only ports and clocks. A port delay counts from the clock edge at the block's pin
# here, since the register that it refers to inside the block is not in the view.
set channel [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set budgets [file rootname $wrapper].sdc
set output [open $budgets w]
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  switch -- $command {
    "" - current_design {
    }
    create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate - set_case_analysis -
    set_load - set_driving_cell - set_input_transition {
      puts $output $line
    }
    set_input_delay - set_output_delay {
      regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
      puts $output $line
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {![regexp {get_(cells|pins|nets)} $line]} {
        puts $output $line
      }
    }
    default {
      if {![string match "#*" $command]} {
        puts "FAIL sdc: no rule for the hand-off SDC line: $line"
        exit 1
      }
    }
  }
}
close $output
read_sdc_strictly $budgets

write_port_figures $::env(HANDOFF_FIGURES)
