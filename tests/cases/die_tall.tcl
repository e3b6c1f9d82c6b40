# -----------------------------------------------------------------------------
# die_tall.tcl : die margin raised by ten rows at the top
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 37800}]]
