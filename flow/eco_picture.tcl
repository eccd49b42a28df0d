# Picture of the ECO's routed layout around its changes: the spares that it uses, the other spares, and its new nets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Used spares from the ECO's map
set channel [open $::env(PICTURE_SPARE_MAP)]
set used {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lappend used [lindex [split $line "\t"] 0]
}
close $channel
if {[llength $used] == 0} {
  error "the spare map lists no spare"
}

# Window: the used spares and every cell on their nets, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set nets {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in $::env(PICTURE_DEF)"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets [$net getName]
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
}
set margin [expr {40 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {max([$die yMin], $y0 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]

# Unused spares in one colour, used ones in another, the nets of the used ones in a third
select -type Inst -name spare_* -highlight 0
foreach name $used {
  select -type Inst -name $name -highlight 3
}
foreach name [lsort -unique $nets] {
  select -type Net -name $name -highlight 5
}

# Each group with used spares named, with the count of them
set counts {}
foreach name $used {
  regexp {^spare_(.+)_[a-z]+_[0-9]+$} $name -> group
  dict incr counts $group
}
dict for {group count} $counts {
  set box [[$block findInst [lindex [lsearch -all -inline $used spare_${group}_*] 0]] getBBox]
  set anchor [expr {[$box xMin] / double($dbu) > ([lindex $area 0] + [lindex $area 2]) / 2 ? "bottom right" : "bottom left"}]
  set x [expr {($anchor eq "bottom right" ? [$box xMax] : [$box xMin]) / double($dbu)}]
  add_label -position [list $x [expr {[$box yMax] / double($dbu) + 8.0}]] -anchor $anchor -color white -size 12 \
    "$group: $count used"
}

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option [list "Misc/Scale bar" true]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "[llength $used] used spares and [llength [lsort -unique $nets]] nets marked in $area um"
