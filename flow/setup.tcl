# Settings shared by the layout stages

set design niaouli_dmr
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}

# Layers and wire values, once the technology is loaded
proc load_layer_settings {} {
  global platform

  # the kit's wire values also set the signal layers, so it gets ours first
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $platform/setRC.tcl

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
}

# Slew, capacitance and fanout limits with the test controls free. Case analysis holds scan_en and test_mode
# in both modes, so the timer gives their nets no slew, and a repair that trusts it leaves the clock gates'
# SCE pins on cells that it has sized down. MODES pairs each mode with the value that its constraints hold;
# without it the stage has the default mode of the functional constraints.
proc repair_limits {{modes {}}} {
  set controls [get_ports {scan_en test_mode}]
  if {[llength $modes] == 0} {
    unset_case_analysis $controls
    repair_design
    set_case_analysis 0 $controls
    return
  }
  foreach {mode value} $modes {
    set_mode $mode
    unset_case_analysis $controls
  }
  set_mode func
  repair_design
  foreach {mode value} $modes {
    set_mode $mode
    set_case_analysis $value $controls
  }
  set_mode func
}

# Mean late arrival at the clock pins of the registers that an SRAM's read data reaches
proc capture_arrival {sram} {
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set clock_pin [sta::db_to_sta_pin [[$load getInst] findITerm CLK]]
        set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "read data of [$sram getName] reaches no register"
  }
  return [expr {$sum / $count}]
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

# Constraints: every object that the SDC names must exist, so a stale name stops the stage
proc read_constraints {} {
  set commands {get_ports get_pins get_cells get_nets get_clocks}
  foreach command $commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command $commands {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# Endpoints without a check, clocks missing at registers, and loops stop the stage. An endpoint that the timer
# lists as unconstrained but that a set_max_delay bounds (a scan input fed from its port) has a finite slack and
# passes.
proc check_constraints {report} {
  check_setup -verbose -generated_clocks -loops > $report
  set faults [expr {[file size $report] > 0}]

  # Spare flip-flops have their clock pin on a tie cell of their group until an ECO uses them
  check_setup -verbose -no_clock > $report.clocks
  set channel [open $report.clocks]
  set lines [split [read $channel] "\n"]
  close $channel
  set output [open $report a]
  set spare_clocks 0
  foreach line $lines {
    if {$line eq "" || [string match "Warning: There are * unclocked register/latch pins." $line]} {
      continue
    }
    set name [string trim $line]
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[string match "spare_*/CLK" $name] && [llength $drivers] == 1
        && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"} {
      incr spare_clocks
      continue
    }
    puts $output "no clock at $name"
    incr faults
  }
  close $output
  file delete $report.clocks
  puts "spare flip-flops with a tied clock pin: $spare_clocks"

  check_setup -verbose -unconstrained_endpoints > $report.endpoints
  set channel [open $report.endpoints]
  set lines [split [read $channel] "\n"]
  close $channel
  set output [open $report a]
  foreach line $lines {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    set slack [expr {[llength $pins] == 1 ? [get_property $pins slack_max] : "INF"}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts $output "unconstrained endpoint $name"
      incr faults
    }
  }
  close $output
  file delete $report.endpoints
  if {$faults > 0} {
    error "constraints incomplete, see $report"
  }
}

proc report_timing_summary {report} {
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
}
