read_db $::env(DATABASE)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [[$inst getMaster] getType]
  puts $channel "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
