# Picture of a placed layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs, pins and blockages, without wires or the supply grid
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option [list "Misc/Scale bar" true]
lappend options -display_option [list "Misc/Detailed view" true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
