# A database with its die cut back by the 2.16 um margin on the east side, so
# that the die no longer matches the plan. The utilization check must reject
# it on the die alone.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set shrunk [odb::Rect]
$shrunk init [$die xMin] [$die yMin] [$core xMax] [$die yMax]
$block setDieArea $shrunk
puts [format "Die cut to %.3f x %.3f um" [expr {double([$shrunk dx]) / $dbu}] [expr {double([$shrunk dy]) / $dbu}]]
write_db $::env(CASE_ODB)
