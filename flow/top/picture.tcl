# Top-level pictures: the whole layout, its grid and the keep-out corner

set level l0tp
set stage $::env(FLOW_STAGE)
source flow/common.tcl
source flow/top/settings.tcl

foreach lef [design_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

set die_box [[ord::get_db_block] getDieArea]
set die_top [expr {[$die_box yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set corner [list 0 [expr {$die_top - $keepout_size - 150.0}] [expr {$keepout_size + 150.0}] $die_top]

save_image -width 3000 -display_option {Nets/Signal false} $build_dir/$stage.overview.png
save_image -width 3000 -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} \
  $build_dir/$stage.grid.png
save_image -width 1200 -area $corner $build_dir/$stage.corner.png
save_image -width 760 -display_option {Nets/Signal false} $build_dir/$stage.small.png
puts "picture: $build_dir/$stage.overview.png, $stage.grid.png, $stage.corner.png, $stage.small.png"
