# Layout picture of a stage for the README

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
set stage [flow_setting FLOW_PICTURE_STAGE place]
read_kit_lefs $platform_dir $flavors $macro_masters
read_def $build_dir/$stage/$design.def

# The supply nets are hidden, so that cells, macros and pins show.
set width [flow_setting FLOW_PICTURE_WIDTH 1600]
set picture [flow_setting FLOW_PICTURE $build_dir/$stage/$design.png]
save_image -width $width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $picture
exit
