#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_synth.py : release 2.4's change in the synthesized netlist
# -----------------------------------------------------------------------------
# usage: patch_synth.py BASE_NETLIST OUT_NETLIST
#
# The layout is built from release 2.3's RTL, and flow/mdu/metal_eco.tcl
# wires release 2.4's change from spare cells on the routed layout. This
# script makes the same change in the netlist synthesized from release
# 2.3's RTL, so that sign-off compares it with release 2.4's RTL and with
# the layout.
#
# The AHB slave's response register holds HRESP inverted. Its next state
# gains the term HSEL & HREADY: next = old | (ahb_hsel & ahb_hready), by an
# a21oi and an inverter, the cells that the layout takes from its spares.
# Anything not found exactly once stops the script.
import re
import sys

FLOP = r"\u_ahb_slave.ahb_hresp$_DFF_PP1_"
SELECT_CELL = "eco_hresp_select"
DATA_CELL = "eco_hresp_data"
SELECT_NET = "eco_hresp_select_n"
DATA_NET = "eco_hresp_next"


def fail(message):
    sys.exit(f"patch_synth: FAIL {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: patch_synth.py BASE_NETLIST OUT_NETLIST")
    text = open(sys.argv[1]).read()

    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{len(modules)} modules in {sys.argv[1]}, want 1")
    for port in ("ahb_hsel", "ahb_hready"):
        if len(re.findall(rf"^\s*input\s+{port}\s*;", text, re.M)) != 1:
            fail(f"no single input declaration of {port}")
    for name in (SELECT_CELL, DATA_CELL, SELECT_NET, DATA_NET):
        if re.search(rf"\b{name}\b", text):
            fail(f"{name} is already in the netlist")

    # The response register's instance and its D connection
    start = [m.start() for m in re.finditer(r"^\s*\S+\s+" + re.escape(FLOP) + r"\s*\(", text, re.M)]
    if len(start) != 1:
        fail(f"{len(start)} instances named {FLOP}")
    end = text.find(");", start[0])
    instance = text[start[0]:end]
    pins = re.findall(r"\.D\(([^()]+)\)", instance)
    if len(pins) != 1:
        fail(f"{len(pins)} D connections on {FLOP}")
    old_net = pins[0].strip()
    patched = instance.replace(f".D({pins[0]})", f".D({DATA_NET})")

    cells = (
        f"  wire {SELECT_NET};\n"
        f"  wire {DATA_NET};\n"
        f"  sg13g2_a21oi_1 {SELECT_CELL} (\n"
        f"    .Y({SELECT_NET}),\n"
        f"    .A1(ahb_hsel),\n"
        f"    .A2(ahb_hready),\n"
        f"    .B1({old_net})\n"
        f"  );\n"
        f"  sg13g2_inv_2 {DATA_CELL} (\n"
        f"    .Y({DATA_NET}),\n"
        f"    .A({SELECT_NET})\n"
        f"  );\n"
    )
    # The new nets are declared and the cells placed ahead of the register,
    # so that no net is used before its declaration.
    line = text.rfind("\n", 0, start[0]) + 1
    body = text[:line] + cells + text[line:start[0]] + patched + text[end:]
    with open(sys.argv[2], "w") as out:
        out.write(body)
    print(f"patch_synth: {FLOP} D from {DATA_NET}, {old_net} into {SELECT_CELL}")


if __name__ == "__main__":
    main()
