# Core and die 10% wider than the floorplan made them, as a floorplan sized
# for about 47% would be. Written to CASE_OUT.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
set extra [expr {[$core dx] / 10}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
odb::write_db $db $::env(CASE_OUT)
