# Picture of the routed layout with the spare cell groups marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Box of each group's cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z]+_[0-9]+$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $group $corners
}
if {[dict size $boxes] == 0} {
  error "no spare cell in $::env(PICTURE_DEF)"
}

# Spare cells highlighted, each group named above its cells
select -type Inst -name spare_* -highlight 0
dict for {group corners} $boxes {
  lassign $corners x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set top [expr {$y1 / double($dbu) + 6.0}]
  add_label -position [list $centre_x $top] -anchor "bottom center" -color white -size 11 $group
}

# Cells and SRAMs without wires, the supply grid or fill, which would hide the groups at this size
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option [list "Misc/Scale bar" true]

# The window of the offscreen session has no size, so the picture gets the die as its area
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "[dict size $boxes] spare groups marked"
