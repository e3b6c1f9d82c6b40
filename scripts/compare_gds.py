# -----------------------------------------------------------------------------
# compare_gds.py : layers of two layouts compared shape by shape
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/compare_gds.py -rd before=GDS -rd after=GDS -rd top=NAME \
#         -rd allowed="8 19 10" [-rd threads=N]
# Prints one line a layer and datatype, and FAIL for a layer that differs
# although it is not among the allowed layer numbers. Texts are compared
# by string and place.
import sys

import pya

allowed_layers = {int(number) for number in allowed.split()}
thread_count = int(globals().get("threads", "4"))


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        print(f"FAIL compare_gds: no cell {top} in {path}")
        sys.exit(1)
    return layout, cell


layout_before, top_before = load(before)
layout_after, top_after = load(after)
if layout_before.dbu != layout_after.dbu:
    print("FAIL compare_gds: the layouts have different database units")
    sys.exit(1)

layers = {}
for layout in (layout_before, layout_after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True

store = pya.DeepShapeStore()
store.threads = thread_count
failures = 0
changed = 0
for layer, datatype in sorted(layers):
    regions = []
    texts = []
    for layout, cell in ((layout_before, top_before), (layout_after, top_after)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
            texts.append(set())
            continue
        regions.append(pya.Region(cell.begin_shapes_rec(index), store))
        labels = set()
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                labels.add((text.string, text.x, text.y))
            iterator.next()
        texts.append(labels)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layout_before.dbu ** 2
    text_changes = len(texts[0] ^ texts[1])
    if difference.is_empty() and not text_changes:
        print(f"same     {layer}/{datatype}")
        continue
    changed += 1
    verdict = "differs" if layer in allowed_layers else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict:8} {layer}/{datatype}: {difference.count()} polygons of difference, {area:.3f} um2, "
          f"{text_changes} texts")

print(f"compare_gds: {len(layers)} layers, {changed} differ, {failures} outside the allowed ones")
sys.exit(1 if failures else 0)
