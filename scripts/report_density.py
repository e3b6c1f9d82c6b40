#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_density.py : layer density of the block's GDS
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/report_density.py GDS [--top mdu] [--rules JSON]
#
# Prints, for each layer that the kit's density rules count, its merged area
# over the die, the density inside and outside the SRAM macros, the kit's
# global range, the area that fill must add to reach the range's minimum,
# and the lowest and highest density of the 800 um windows stepped by 400 um
# that the kit's local rules use. Drawn shapes, fill (datatype 22) and, on
# Activ, the mask layer count; slits (datatype 24) are taken out. The die is
# the top cell's prBoundary where it has one, else its bounding box.
#
# It judges nothing: global density is the chip's. It exits 1 when the
# layout, its top cell or the kit's rule values cannot be read.
import argparse
import fnmatch
import json
import os
import sys

import klayout.db as db

# Layer, GDS layer, the kit's rule keys for the global minimum and maximum
LAYERS = [
    ("Activ", 1, "AFil_g", "AFil_g1"),
    ("GatPoly", 5, "GFil_g", None),
    ("Metal1", 8, "M1_j", "M1_k"),
    ("Metal2", 10, "Mn_j", "Mn_k"),
    ("Metal3", 30, "Mn_j", "Mn_k"),
    ("Metal4", 50, "Mn_j", "Mn_k"),
    ("Metal5", 67, "Mn_j", "Mn_k"),
    ("TopMetal1", 126, "TM1_c", "TM1_d"),
    ("TopMetal2", 134, "TM2_c", "TM2_d"),
]
DRAWN, MASK, FILL, SLIT = 0, 20, 22, 24
BOUNDARY = (189, 0)
WINDOW_UM = 800.0
STEP_UM = 400.0
MACROS = "RM_IHPSG13_1P_*"


def fail(text):
    print(f"FAIL density: {text}")
    sys.exit(1)


def read_rules(path):
    try:
        with open(path) as handle:
            rules = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no rule values in {path}: {error}")
    needed = {key for _, _, low, high in LAYERS for key in (low, high) if key}
    missing = sorted(needed - set(rules))
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return rules


def layer_region(layout, top, store, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# Windows of the local rules
# Clipped to the die; a die shorter than a window gets one row of them,
# and a last window is added where the steps stop short of an edge.
def windows(die):
    def starts(low, high):
        span = high - low
        if span <= WINDOW_UM:
            return [low]
        points = []
        at = low
        while at + WINDOW_UM < high:
            points.append(at)
            at += STEP_UM
        points.append(high - WINDOW_UM)
        return points

    boxes = []
    for x in starts(die.left, die.right):
        for y in starts(die.bottom, die.top):
            box = db.DBox(x, y, min(x + WINDOW_UM, die.right), min(y + WINDOW_UM, die.top))
            boxes.append(box)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="layer density of a block's GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", default="mdu")
    default_rules = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech",
                                 "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    parser.add_argument("--rules", default=default_rules)
    arguments = parser.parse_args()

    rules = read_rules(arguments.rules)
    if not os.path.isfile(arguments.gds):
        fail(f"no layout {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no top cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    store = db.DeepShapeStore()

    # Die and macro footprints
    boundary = layer_region(layout, top, store, *BOUNDARY)
    die_box = boundary.bbox() if not boundary.is_empty() else top.bbox()
    if die_box.empty() or die_box.area() == 0:
        fail("the top cell is empty")
    die = db.Region(die_box)
    die_area = die.area() * dbu * dbu
    macros = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, MACROS):
            macros.insert(instance.bbox())
    macros.merge()
    macro_area = (macros & die).area() * dbu * dbu
    outside_area = die_area - macro_area
    die_um = die_box.to_dtype(dbu)
    print(f"layout: {arguments.gds}, top {arguments.top}")
    print(f"die: {die_um.width():.2f} x {die_um.height():.2f} um, {die_area:.0f} um2; "
          f"SRAM macros {macro_area:.0f} um2 ({100 * macro_area / die_area:.1f}%)")
    print(f"rules: {arguments.rules}")
    print(f"windows: {WINDOW_UM:.0f} um stepped by {STEP_UM:.0f} um, clipped to the die")
    print()

    boxes = [db.Region(box.to_itype(dbu)) & die for box in windows(die_um)]
    header = f"{'layer':10} {'area um2':>11} {'die %':>7} {'macros %':>9} {'rest %':>7} " \
             f"{'range %':>9} {'to add um2':>11} {'windows %':>13}"
    print(header)
    print("-" * len(header))
    for name, number, low_key, high_key in LAYERS:
        material = layer_region(layout, top, store, number, DRAWN)
        material += layer_region(layout, top, store, number, FILL)
        if name == "Activ":
            material += layer_region(layout, top, store, number, MASK)
        material = (material - layer_region(layout, top, store, number, SLIT)) & die
        material.merge()
        area = material.area() * dbu * dbu
        inside = (material & macros).area() * dbu * dbu
        low = float(rules[low_key])
        high = float(rules[high_key]) if high_key else None
        to_add = max(0.0, low * die_area - area)
        local = []
        for window in boxes:
            window_area = window.area()
            if window_area:
                local.append((material & window).area() / window_area)
        range_text = f"{100 * low:.0f}-{100 * high:.0f}" if high is not None else f">={100 * low:.0f}"
        print(f"{name:10} {area:11.0f} {100 * area / die_area:7.2f} "
              f"{100 * inside / macro_area if macro_area else 0.0:9.2f} "
              f"{100 * (area - inside) / outside_area:7.2f} {range_text:>9} {to_add:11.0f} "
              f"{100 * min(local):6.1f}-{100 * max(local):5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
