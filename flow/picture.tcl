# ------------------------------------------------------------------
# picture.tcl   Layout picture of a stage's DEF
# ------------------------------------------------------------------

source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The final stage adds bond pads in front of the pad cells
stage_settings finish
read_lef $bond_pad_lef
read_def $::env(PICTURE_DEF)

# The whole die; without an area the image has no size off screen
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $dbu }]
# Cells and macros, without the supply grid over them
save_image -area $area -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
