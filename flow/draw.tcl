#==============================================================================
# draw.tcl : picture of a placed or routed DEF
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

set def_file   [flow_env FLOW_DEF   $build_dir/3_place.def]
set image_file [flow_env FLOW_IMAGE $build_dir/3_place.png]
set width      [flow_env FLOW_IMAGE_WIDTH 1200]
set signals    [flow_env FLOW_IMAGE_SIGNALS true]

read_physical
read_def $def_file

# Supply nets left out of the picture, signal nets where asked
save_image -width $width \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} $signals] \
  $image_file
