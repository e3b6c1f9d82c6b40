# -----------------------------------------------------------------------------
# outline_tall.tcl : core stretched to twice its height
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$core dy]}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [$core dy]}]]
