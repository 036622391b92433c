# Unrouted signal nets of a routed database

# The flow's databases are in a newer format, so the check reads the DEF
foreach lef $::env(ROUTE_CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_CHECK_DEF)
set block [ord::get_db_block]

# count signal nets with two or more pins and no wire
set unrouted 0
set checked 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr checked
  if {[$net getWire] == "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net: [$net getName]"
    }
  }
}
puts "route check nets: $checked signal nets, $unrouted unrouted"
