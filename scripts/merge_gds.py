# -----------------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts merged into one GDS
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd map_file=MAP -rd lefs="..." \
#         -rd layouts="..." -rd def_file=DEF -rd top=NAME -rd out=GDS
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Standard cells and banks come from their own layouts, not from LEF
cells = []
for path in layouts.split():
    layout = pya.Layout()
    layout.read(path)
    cells.append(layout)
lefdef.macro_layouts = cells
lefdef.macro_resolution_mode = 0

merged = pya.Layout()
merged.read(def_file, options)

# Every cell that the DEF places must have drawn geometry. Some cells
# inside the banks' layouts are empty on purpose.
missing = []
top_cell = merged.cell(top)
for index in top_cell.each_child_cell():
    child = merged.cell(index)
    if child.is_empty():
        missing.append(child.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:10]))

merged.write(out)
print("merged %s into %s, %d cells" % (def_file, out, merged.cells()))
