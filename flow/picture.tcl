# Layout picture, first step: every placed instance with its box, for flow/picture.py

set db_file $::env(PICTURE_DB)
set table_file $::env(PICTURE_TABLE)

read_db $db_file
set block [ord::get_db_block]
set out [open $table_file w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
