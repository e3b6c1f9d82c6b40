# -----------------------------------------------------------------------------
# gds_metal4_added.py : a copy of a layout with one more Metal4 shape
# -----------------------------------------------------------------------------
# klayout -zz -r tests/cases/gds_metal4_added.py -rd source=GDS -rd top=NAME -rd out=GDS
import pya

layout = pya.Layout()
layout.read(source)
cell = layout.cell(top)
metal4 = layout.layer(50, 0)
box = cell.bbox()
centre_x = box.center().x
centre_y = box.center().y
cell.shapes(metal4).insert(pya.Box(centre_x, centre_y, centre_x + 2000, centre_y + 200))
layout.write(out)
