# Read-back of an abstract

set level $::env(HANDOFF_LEVEL)
set partition $::env(HANDOFF_PARTITION)
set failures {}

proc report {text} {
  puts "read-back lef $::level: $text"
}

proc fail {reason} {
  lappend ::failures $reason
}

# Read the die and the routing blockages of the sign-off DEF
set die {}
set blockages {}
set def [open $::env(HANDOFF_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_units)} }]
  }
  if {[regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend blockages [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_units)} }]]
  }
  if {[string match "END BLOCKAGES*" $line] || [string match "SPECIALNETS *" $line]} break
}
close $def

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
set db [ord::get_db]
set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::units} }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# Check the macro's outline against the die
set master [$db findMaster $level]
if {$master eq "NULL"} {
  error "no macro $level in $::env(HANDOFF_LEFS)"
}
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
lassign $die die_x0 die_y0 die_x1 die_y1
set outline "macro $level, CLASS [$master getType], $width x $height um"
if {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001} {
  report "$outline, equal to the DEF die"
} else {
  report "$outline, DEF die $die"
  fail "outline differs from the DEF die"
}
if {[$master getType] ne "BLOCK"} {
  fail "macro class [$master getType]"
}

# Count the pins and the supply taps
set signal_pins {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    lappend signal_pins [$term getName]
    continue
  }
  set layers {}
  set ports [llength [$term getMPins]]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  report "supply pin [$term getName], $type, $ports ports on [join [dict keys $layers] {, }]"
  if {!$ports} {
    fail "supply pin [$term getName] without ports"
  }
  lappend supplies($type) [$term getName]
}
foreach type {POWER GROUND} {
  if {![info exists supplies($type)]} {
    fail "no $type pin"
  }
}

# Check the obstructions: the die covered on every layer in use, and the
# DEF's routing blockages (the keep-out) left open
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [microns $box]
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + [overlap $rect $die]}]
  foreach blockage $blockages {
    if {[lindex $blockage 0] eq $layer && [overlap $rect [lrange $blockage 1 end]] > 0} {
      fail "obstruction on $layer over the blockage [lrange $blockage 1 end]"
    }
  }
}
set open_area 0.0
foreach blockage $blockages {
  set open_area [expr {max($open_area, [overlap [lrange $blockage 1 end] $die])}]
}
set coverage [lmap {layer area} $covered { format "%s %.2f%%" $layer [expr {100.0 * $area / $die_area}] }]
if {[llength $blockages]} {
  report "obstructions [join $coverage {, }] of the die, open over the DEF's [llength $blockages] routing blockages ([format %.0f $open_area] um2 at most)"
} else {
  report "obstructions [join $coverage {, }] of the die, and no routing blockage in the DEF"
}

# Link the netlist to the abstracts and compare the ports
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set block [ord::get_db_block]
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set missing {}
foreach name $ports {
  if {$name ni $signal_pins} {
    lappend missing $name
  }
}
set extra {}
foreach name $signal_pins {
  if {$name ni $ports} {
    lappend extra $name
  }
}
report "[llength $signal_pins] signal pins, netlist [llength $ports] ports, [llength $missing] without a pin, [llength $extra] without a port"
if {[llength $missing] || [llength $extra]} {
  fail "pins differ from the netlist's ports: [lrange [concat $missing $extra] 0 4]"
}

# Check that the partition copies link to the partition's abstract
if {$level ne $partition} {
  set copies 0
  set unconnected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    incr copies
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  report "$copies instances of $partition linked to its abstract, $unconnected signal pins left open"
  if {!$copies} {
    fail "no instance of $partition"
  }
}

# Read the functional constraints on top
read_sdc $::env(HANDOFF_SDC)
report "[file tail $::env(HANDOFF_SDC)] read, clocks [lmap clock [all_clocks] { get_name $clock }]"
if {![llength [all_clocks]]} {
  fail "no clock in [file tail $::env(HANDOFF_SDC)]"
}

if {[llength $failures]} {
  report "FAIL, [join $failures {; }]"
} else {
  report "PASS"
}
