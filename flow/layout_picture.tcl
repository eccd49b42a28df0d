# Picture of the routed layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Signal wires on Metal2 to Metal5 over the cells and SRAMs. The TopMetal1 straps and the fill would hide
# the rest at this size.
set options {}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option [list "Misc/Scale bar" true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
