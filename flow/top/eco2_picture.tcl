# Picture of ECO 2: its nets over the north strip

set level l0tp
source flow/common.tcl
set build_dir $::env(FLOW_ECO_DIR)

foreach lef [design_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# highlight the new nets and the spare cells they join
select -type Net -name eco2_* -highlight 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco2_* [$net getName]]} {
      select -type Inst -name [$inst getName] -highlight 1
      break
    }
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set strip {100 1530 2200 1845}
save_image -width 1200 -area $strip $build_dir/eco2.png
puts "picture: $build_dir/eco2.png"
exit
