# Picture of a stage's DEF
source flow/settings.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# The supply straps would hide the cells
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage/$design.png
