# Procedures shared by the sessions that time the hand-off views

set design niaouli_dmr
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's Liberty of one corner: cells, and the SRAMs unless the block stands as one cell
proc read_kit_liberty {corner with_srams} {
  global kit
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
  if {$with_srams} {
    foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
      read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
    }
  }
}

# Reads an SDC and stops the session on any error or warning, such as an object that matches nothing
proc read_sdc_strictly {sdc} {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  set faults [regexp -all -line {^(Warning|Error)} $messages]
  puts -nonewline $messages
  if {$status} {
    puts "FAIL sdc: [file tail $sdc]: $message"
    exit 1
  }
  if {$faults > 0} {
    puts "FAIL sdc: [file tail $sdc]: $faults warnings or errors"
    exit 1
  }
}

# Worst path of one kind through a port, constrained paths only
proc worst_path {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  return [lindex [find_timing_paths $option $port -path_delay $delay -sort_by_slack] 0]
}

# An input bounded by set_max_delay reaches registers of both clocks, whose latencies differ by more than
# their data delays do, so the endpoint with the least slack need not have the largest figure. The figure is
# the largest (for max) or smallest (for min) over every endpoint, as the view keeps one arc for each clock.
proc path_delay_figure {port delay} {
  set figure ""
  foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
    if {![$end is_path_delay] || [$end target_clk_path] eq "NULL"} {
      continue
    }
    set start [[[$end path] start_path] arrival]
    set value [expr {[$end data_arrival_time] - $start + [$end margin] - [[$end target_clk_path] arrival]}]
    if {$figure eq "" || ($delay eq "max" ? $value > $figure : $value < $figure)} {
      set figure $value
    }
  }
  return $figure
}

# Time of the capturing edge. Every port is timed against rising edges at 0 of clocks with one period, its
# own or, for a scan port in shift mode, both, so a setup check captures one period after launch and a hold
# check at launch.
proc capture_edge {end delay} {
  set clock [$end target_clk]
  set launch [get_property $end startpoint_clock]
  if {[$clock period] != [$launch period] || [[$end target_clk_edge] time] != 0} {
    error "[get_full_name [$end pin]]: not timed against a rising edge at 0 of a clock with its launch period"
  }
  return [expr {$delay eq "max" ? [$clock period] : 0.0}]
}

# Timing seen at each port, in ns, against the clock edge at the block's clock pin:
#   input   setup  latest arrival before the driving cell, counted back from the capturing edge
#           hold   earliest arrival before the driving cell, after the capturing edge
#   output  late and early arrival at the port, with its load, after the launching edge
# An input bounded by set_max_delay -ignore_clock_latency gives its data delay and setup less the capturing
# clock's latency, as the view's arcs do, over all its endpoints. Every clock's launching edge is at 0.
proc write_port_figures {file} {
  set channel [open $file w]
  puts $channel [join {port direction late_kind late early_kind early} "\t"]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [lsort [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set row [list $name $direction]
    if {$name in $clock_ports} {
      puts $channel [join [list {*}$row clock - clock -] "\t"]
      continue
    }
    foreach delay {max min} {
      set end [worst_path $direction $port $delay]
      if {$end eq ""} {
        lappend row none -
        continue
      }
      set arrival [$end data_arrival_time]
      set start [[[$end path] start_path] arrival]
      if {$direction eq "output"} {
        set kind [expr {[$end is_path_delay] ? "path_delay" : "arrival"}]
        set figure $arrival
      } elseif {[$end is_path_delay]} {
        set kind path_delay
        set figure [path_delay_figure $port $delay]
      } elseif {$delay eq "max"} {
        set kind [$end check_role]
        set figure [expr {[capture_edge $end max] - $start - [$end slack]}]
      } else {
        set kind [$end check_role]
        set figure [expr {$start - [$end slack] - [capture_edge $end min]}]
      }
      lappend row $kind [format %.4f [expr {$figure * 1e9}]]
    }
    puts $channel [join $row "\t"]
  }
  close $channel
}
