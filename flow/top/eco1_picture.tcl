# Picture of ECO 1: its nets over the north strip

set level l0tp
source flow/common.tcl
set build_dir $::env(FLOW_ECO_DIR)

foreach lef [design_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# highlight the new nets and the spare cells they join
select -type Net -name eco1_* -highlight 0
foreach cell {spare_nand2_2 spare_nand2_4 spare_nor2_2 spare_dfrbp_2 spare_dfrbp_3 spare_dfrbp_4
  spare_dfrbp_1 spare_dfrbp_10 spare_and2_5 spare_dfrbp_5} {
  select -type Inst -name $cell -highlight 1
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set strip {1600 1530 3741 1845}
save_image -width 1200 -area $strip $build_dir/eco1.png
puts "picture: $build_dir/eco1.png"
exit
