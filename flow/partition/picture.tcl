# Layout picture

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
source flow/common.tcl

foreach lef [design_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Hide signal nets and the rails, which cover the cells at this scale
save_image -resolution 1.0 -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} $build_dir/$stage.png
puts "picture: $build_dir/$stage.png"
