set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(LAYOUT_PICTURE_DEF)

# VIEW
# The floorplan shows the power grid. Once cells are placed the grid is left out, and signal
# wires too, so that cells, macros and regions stay legible. A picture of a few nets, from a DEF
# that holds only those, shows their wires over a part of the die.
set options {}
if {$::env(LAYOUT_PICTURE_GRID) eq "0"} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {![info exists ::env(LAYOUT_PICTURE_AREA)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} else {
  lappend options -area $::env(LAYOUT_PICTURE_AREA)
}
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  lappend options -width $::env(LAYOUT_PICTURE_WIDTH)
} else {
  lappend options -resolution 2.0
}
save_image {*}$options $::env(LAYOUT_PICTURE)
