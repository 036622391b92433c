# Partition pins

set block [ord::get_db_block]
set pin_depth 0.84

# Place samples under their channels, channel 0 at the west
set sample_bits 12
set channels [expr {[llength [get_ports adc_sample*]] / $sample_bits}]
set channel_width [expr {$die_width / $channels}]
for {set bit 0} {$bit < $sample_bits * $channels} {incr bit} {
  set channel [expr {$bit / $sample_bits}]
  set x [expr {($channel + (($bit % $sample_bits) + 0.5) / $sample_bits) * $channel_width}]
  place_pin -pin_name "adc_sample\[$bit\]" -layer Metal4 \
    -location [list [snap $x $site_width] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.2 $pin_depth]
}

# Place the clock at the middle of the north edge
set clock_x [snap [expr {$die_width / 2}] $site_width]
set north_y [expr {$die_height - $pin_depth / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $north_y] \
  -pin_size [list 0.2 $pin_depth]

# Collect the other signal pins by name
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match adc_sample* $name] || $name eq "clk" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lappend north_pins $name
}
set north_pins [lsort -dictionary $north_pins]

# Spread them east of the keep-out's shadow, leaving room round the clock
set west_end 250.0
set east_end [expr {$die_width - 10.0}]
set clock_gap 6.0
set span [expr {$east_end - $west_end - 2 * $clock_gap}]
set pitch [expr {$span / [llength $north_pins]}]
if {$pitch < 1.0} {
  error "north band holds [llength $north_pins] pins at a pitch of $pitch um"
}

set index 0
foreach name $north_pins {
  set x [expr {$west_end + ($index + 0.5) * $pitch}]
  if {$x > $clock_x - $clock_gap} {
    set x [expr {$x + 2 * $clock_gap}]
  }
  set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
  place_pin -pin_name $name -layer $layer \
    -location [list [snap $x $site_width] $north_y] -pin_size [list 0.4 $pin_depth]
  incr index
}
puts [format "pins: %d samples south, %d north at %.2f um" \
  [expr {$sample_bits * $channels}] [expr {[llength $north_pins] + 1}] $pitch]
