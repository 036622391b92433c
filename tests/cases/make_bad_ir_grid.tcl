# Top grid with upright TopMetal2 lines of one rail cut to the least width,
# over one partition or over the whole partition row

set partition_name $env(IR_BAD_PARTITION)
set rail $env(IR_BAD_RAIL)

read_db $env(IR_BAD_SOURCE)
set block [ord::get_db_block]
set partition [$block findInst $partition_name]
if {$partition eq "NULL"} {
  puts "bad ir grid: no instance $partition_name"
  exit 1
}
set outline [$partition getBBox]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set width [$layer getWidth]

# Narrow every upright TopMetal2 trunk of the rail over the partition to the
# layer's least width, about its own centre line
set cut 0
foreach wire [[$block findNet $rail] getSWires] {
  set trunks {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] <= 10 * [$box getDX]} {
      continue
    }
    if {$env(IR_BAD_WHERE) eq "row" ? [$box yMin] < [$outline yMax]
        : [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]} {
      lappend trunks $box
    }
  }
  foreach box $trunks {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [$box yMin]
    set high [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer [expr {$centre - $width / 2}] $low [expr {$centre + $width / 2}] $high STRIPE
    incr cut
  }
}
if {$cut == 0} {
  puts "bad ir grid: no $rail trunk over $partition_name"
  exit 1
}
puts "bad ir grid: $cut $rail lines ($env(IR_BAD_WHERE)) cut to [expr {double($width) / [$block getDbUnitsPerMicron]}] um"
write_db $env(IR_BAD_OUT)
exit 0
