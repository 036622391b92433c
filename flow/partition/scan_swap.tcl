# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the net of the scan enable port
set enable_port [$block findBTerm scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# Collect the flops first, since each swap makes a new instance
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Rebuild each flop as its scan twin under the same name and nets
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
}
puts "scan swap: [llength $flops] flops"
