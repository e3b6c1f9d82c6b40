#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : hand-off views against each other and the layout
# -----------------------------------------------------------------------------
"""usage: check_views.py VIEW_DIR DESIGN DEF CONFIG

The abstract must have the die's size and every port of the netlist view.
Each corner's timing model must have the same ports, the clocks, and a timing
arc on every other port, except the unread inputs and constant outputs that
the sign-off configuration CONFIG allows, the resets (bounded by a maximum
delay alone, which a model leaves out) and the scan ports (held or unused by
case analysis in the functional mode, the scan outputs a false path). Prints one line a check and exits 1 on any FAIL, or
when a view is missing or can't be read.
"""
import re
import sys
import tomllib

view_dir, design, def_file, config_file = sys.argv[1:5]
failures = 0
with open(config_file, "rb") as handle:
    config = tomllib.load(handle)
no_arc = {"core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"}
no_arc |= {"scan_en", "test_mode", "scan_in", "scan_out"}
for entry in config.get("allow", []):
    if entry["what"] in ("unread_input", "constant_output"):
        no_arc |= set(entry["names"])


def judge(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        judge(False, f"{path}: {error.strerror}")
        return None


# Netlist ports
netlist = read(f"{view_dir}/{design}.v")
ports = set()
if netlist:
    header = re.search(r"module\s+%s\s*\((.*?)\);" % design, netlist, re.S)
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;",
                                        netlist[header.end():] if header else "", re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    judge(len(ports) > 0, f"netlist view: {len(ports)} port bits")

# Die
layout = read(def_file)
die = None
if layout:
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
    if found and area:
        unit = int(found.group(1))
        x0, y0, x1, y1 = (int(value) for value in area.groups())
        die = ((x1 - x0) / unit, (y1 - y0) / unit)

# Abstract
abstract = read(f"{view_dir}/{design}.lef")
if abstract:
    size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % design, abstract, re.S)
    judge(size is not None and die is not None
          and abs(float(size.group(1)) - die[0]) < 0.01 and abs(float(size.group(2)) - die[1]) < 0.01,
          f"abstract size {size.groups() if size else None} against the die {die}")
    pins = set(re.findall(r"^\s*PIN (\S+)", abstract, re.M)) - {"VDD", "VSS"}
    judge(pins == ports, f"abstract: {len(pins)} signal pins, {len(pins ^ ports)} differ from the netlist"
          + (f" ({sorted(pins ^ ports)[:5]})" if pins ^ ports else ""))
    supplies = set(re.findall(r"^\s*PIN (VDD|VSS)\b", abstract, re.M))
    judge(supplies == {"VDD", "VSS"}, f"abstract supply pins {sorted(supplies)}")

# Timing models
for corner in ("slow", "typ", "fast"):
    model = read(f"{view_dir}/{design}.{corner}.lib")
    if not model:
        continue
    judge(re.search(r'cell\s*\(\s*"?%s"?\s*\)' % design, model) is not None, f"{corner} model: cell {design}")
    blocks = re.split(r'\n\s*pin\("', model)[1:]
    names = set()
    without_arc = []
    for block in blocks:
        name = block.split('"', 1)[0]
        names.add(name)
        body = block.split("\n    pin(", 1)[0]
        bus = name.split("[")[0]
        if "timing()" not in body and name not in no_arc and bus not in no_arc:
            without_arc.append(name)
    judge(names == ports, f"{corner} model: {len(names)} pins, {len(names ^ ports)} differ from the netlist"
          + (f" ({sorted(names ^ ports)[:5]})" if names ^ ports else ""))
    judge({"core_clk", "fabric_clk"} <= names, f"{corner} model: both clock pins")
    judge(not without_arc, f"{corner} model: {len(without_arc)} pins without a timing arc"
          + (f" ({sorted(without_arc)[:5]})" if without_arc else ""))

print("views: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
