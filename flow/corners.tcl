# Fast corner and shift mode beside the slow corner and functional mode of setup.tcl

# The SRAMs' views come from the kit, because the platform's copies give their outputs a capacitance limit in
# farads where the unit is picofarads.
set fast_libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach file $fast_libraries {
  read_liberty $file
}

# Extraction rules of the kit's flow, the ones sign-off reads. They hold one model, so the slow and fast
# scenes share one extraction.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set modes {func shift}
set scenes {func_slow func_fast shift_slow shift_fast}

# Cells in both libraries take their delays from the last one read until the scenes exist, so the scenes
# are made before the constraints, whose port budgets time the tree.
proc load_scenes {} {
  global modes
  set slow {}
  set fast {}
  foreach library [get_libs *] {
    if {[string match *_fast_* [get_name $library]]} {
      lappend fast [get_name $library]
    } else {
      lappend slow [get_name $library]
    }
  }
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  read_mode_constraints
}

proc read_mode_constraints {} {
  set_mode func
  read_constraints
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode func
}

# Input and output delays count from the mean register arrival once the tree is built, so the constraints
# are read again behind it. The clocks go first, which takes every delay that names them with them.
proc reload_constraints {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    delete_clock [all_clocks]
  }
  read_mode_constraints
}

# Extracted parasitics, written as SPEF and read into every scene
proc extract_routes {spef} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
}

proc report_scenes {report} {
  global scenes
  set channel [open $report w]
  puts $channel [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $scenes {
    puts $channel [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
}

# Slack by scene, the clocks' latency and skew, the worst paths and the electrical limits of a stage
proc report_stage {stage} {
  global reports scenes
  report_scenes $reports/${stage}_scenes.txt
  with_output_to_variable clocks {
    foreach row [cts::measure -by_clock] {
      puts [format "%-8s first %8.1f ps  last %8.1f ps  skew %6.1f ps  slew %6.1f ps" {*}$row]
    }
    foreach scene $scenes {
      puts "\n$scene"
      report_clock_latency -scenes $scene -digits 3
      report_clock_skew -scenes $scene -digits 3
    }
  }
  set channel [open $reports/${stage}_clocks.txt w]
  puts $channel $clocks
  close $channel
  report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
}
