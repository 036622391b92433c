# Partition abstract

set level l0tp_partition
source flow/common.tcl

read_stage final
write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef

# Open a band along the south edge in the TopMetal1 obstruction, where the
# top's TopMetal1 bridges meet the supply pins. Signals stop at Metal5, and
# on TopMetal1 the partition has only its supply straps, which is checked.
set band 2.0
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1" && [$net getName] ni {VDD_CH VSS}} {
        error "TopMetal1 shape of [$net getName] in the partition"
      }
    }
  }
}
set file [open $build_dir/abstract.lef]
set text [read $file]
close $file
set pattern {(OBS.*?LAYER TopMetal1 ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;}
if {![regexp $pattern $text -> head x1 y1 x2 y2]} {
  error "no TopMetal1 obstruction in $build_dir/abstract.lef"
}
set text [regsub $pattern $text "\\1$x1 [expr {$y1 + $band}] $x2 $y2 ;"]
set file [open $build_dir/abstract.lef w]
puts -nonewline $file $text
close $file
puts "abstract: $build_dir/abstract.lef, TopMetal1 obstruction from $band um above the south edge"
