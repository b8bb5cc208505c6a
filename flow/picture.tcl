# ==================================================================
# picture.tcl : small picture of the final layout
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# The supply grid would hide the signal routing, and one pixel per
# picture_resolution microns keeps the file small.
save_image -resolution $picture_resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(SFD_PICTURE)
