#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : hand-off views against each other and the layout
# -----------------------------------------------------------------------------
"""usage: check_views.py VIEW_DIR DESIGN DEF CONFIG

Every hand-off view in VIEW_DIR against the netlist view, the die of DEF, the
pin order and the sign-off configuration CONFIG. The static timing tool named
in STA (sta by default) reads each mode's constraints on the netlist, with the
kit's libraries from STDCELL_{SLOW,FAST,TYP}_LIB and MACRO_SLOW_LIBS. Prints
one line a check and exits 1 on any FAIL, or when a view is missing or can't
be read.
"""
import json
import os
import re
import struct
import subprocess
import sys
import tomllib

view_dir, design, def_file, config_file = sys.argv[1:5]
script_dir = os.path.dirname(os.path.abspath(__file__))
failures = 0


def judge(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


with open(config_file, "rb") as handle:
    config = tomllib.load(handle)

CORNERS = ("slow", "typ", "fast")
CHAINS = 8
SUPPLIES = {"VDD", "VSS"}
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.01

# Test controls held by case analysis in each mode
MODE_CASES = {"func": {"scan_en": "0", "test_mode": "0"},
              "shift": {"scan_en": "1", "test_mode": "1"},
              "capture": {"scan_en": "0", "test_mode": "1"}}

# The resets are bounded as asynchronous inputs where their synchronizers
# work, and timed against their own clock in capture, where the tester drives
# them past the bypassed synchronizers
RESET_TIMING = {"func": "bounded", "shift": "bounded", "capture": "clocked"}

# Cell pins that drive a net, and the one-input cells a chain may pass
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")

# Flip-flops left out of the chains: the banks' A_BIST_EN registers alone
PLAIN_FLOPS = re.compile(r"sg13g2_df\w*_\d+$")
BIST_ENABLE = re.compile(r"\.u_collar\.bist_enable")
MACRO_PREFIX = "RM_IHPSG13_"

no_arc = {"core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"}
no_arc |= {"scan_en", "test_mode", "scan_in", "scan_out"}
unread = set()
for entry in config.get("allow", []):
    if entry["what"] in ("unread_input", "constant_output"):
        no_arc |= set(entry["names"])
    if entry["what"] == "unread_input":
        unread |= set(entry["names"])
resets = sorted({name for entry in config.get("crossing", []) if entry.get("scheme") == "reset"
                 for name in entry.get("from", [])})
modes = [mode["name"] for mode in config.get("mode", [])]
with open(config.get("design", "design.json")) as handle:
    design_data = json.load(handle)
clocks = [clock["port"] for clock in design_data.get("clocks", [])]
judge(bool(modes) and bool(clocks), f"modes {modes} and clocks {clocks} of the design")


def sample(names):
    return f" ({sorted(names)[:5]})" if names else ""


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        judge(False, f"{path}: {error.strerror}")
        return None


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def port_bits(text):
    """{port bit: direction} of the declarations in text"""
    found = {}
    for kind, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)\s*(?:[;,)]|$)", text, re.M):
        for bit in bits(name, int(high), int(low)) if high else [name]:
            found[bit] = kind
    return found


def kit_files(name):
    value = os.environ.get(name, "").split()
    judge(bool(value), f"kit library {name} given" + ("" if value else " (not set in the environment)"))
    return value


# =============================================================================
# Netlist
# =============================================================================
netlist = read(f"{view_dir}/{design}.v")
ports = {}
instances = []
if netlist:
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % design, netlist, re.S | re.M)
    body = netlist[header.end():netlist.find("endmodule", header.end())] if header else ""
    ports = port_bits(body)
    judge(len(ports) > 0, f"netlist view: {len(ports)} port bits")

    # Every port of the RTL's top module
    rtl_ports = None
    for source in design_data["files"]:
        text = read(source) or ""
        found = re.search(r"^module\s+%s\b.*?\((.*?)\);" % design, text, re.S | re.M)
        if found:
            rtl_ports = port_bits(re.sub(r"//[^\n]*|/\*.*?\*/", "", found.group(1), flags=re.S))
    if rtl_ports is None:
        judge(False, f"netlist view: no module {design} in the RTL")
    else:
        differ = set(rtl_ports.items()) ^ set(ports.items())
        judge(not differ, f"netlist view: {len(rtl_ports)} RTL port bits, {len(differ)} differ in name or direction"
              + sample([name for name, kind in differ]))

    # Instances and their connections
    connected = set()
    for cell, name, text in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", text):
            nets = re.findall(r"\\\S+|[^\s{},]+", value)
            connected.update(nets)
            if len(nets) == 1 and "{" not in value:
                pins[pin] = nets[0]
        instances.append((cell, name.strip(), pins))
    loose = {bit for bit in ports if bit not in connected and bit not in unread and bit.split("[")[0] not in unread}
    judge(bool(instances) and not loose, f"netlist view: {len(instances)} instances, {len(loose)} ports unconnected"
          + sample(loose))

    # Scan chains, traced back from each scan output to its scan input
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)
    # A spare flip-flop has its clock pin on a tie cell and stands in no chain.
    chained = 0
    spares = sum(1 for cell, name, pins in instances if "SCD" in pins and name.startswith("spare_")
                 and driver.get(pins.get("CLK"), ("",))[0].startswith("sg13g2_tie"))
    flops = sum(1 for cell, name, pins in instances if "SCD" in pins) - spares
    for chain in range(CHAINS):
        net, length, fault = f"scan_out[{chain}]", 0, None
        seen = set()
        while net != f"scan_in[{chain}]" and fault is None:
            if net in seen or net not in driver:
                fault = f"{net} {'loops' if net in seen else 'has no driver'}"
                break
            seen.add(net)
            cell, name, pins = driver[net]
            if "SCD" in pins:
                length += 1
                net = pins["SCD"]
            elif PASS_CELLS.match(cell) and "A" in pins:
                net = pins["A"]
            else:
                fault = f"{net} is driven by {cell} {name}"
        chained += length
        judge(fault is None and length > 0, f"netlist view: chain {chain} from scan_in[{chain}] to "
              f"scan_out[{chain}], {length} flip-flops" + (f" (broken: {fault})" if fault else ""))
    judge(chained == flops, f"netlist view: {chained} of {flops} scan flip-flops on the chains, "
          f"{spares} spare flip-flops apart")

    # Flip-flops outside the chains: only each bank's A_BIST_EN register,
    # which drives that bank's pin
    plain = {name for cell, name, pins in instances if PLAIN_FLOPS.match(cell)}
    banks = [(name, pins.get("A_BIST_EN")) for cell, name, pins in instances if cell.startswith(MACRO_PREFIX)]
    enabled = set()
    for name, net in banks:
        while net in driver and PASS_CELLS.match(driver[net][0]) and "A" in driver[net][2]:
            net = driver[net][2]["A"]
        if net in driver:
            enabled.add(driver[net][1])
    strays = sorted(name for name in plain if not BIST_ENABLE.search(name) or name not in enabled)
    judge(len(plain) == len(banks) and plain == enabled and not strays,
          f"netlist view: {len(plain)} flip-flops outside the chains, {len(enabled)} of {len(banks)} banks' "
          f"A_BIST_EN driven by one" + sample(strays))

# =============================================================================
# Die
# =============================================================================
layout = read(def_file)
die = None
if layout:
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout)
    if found and area:
        unit = int(found.group(1))
        x0, y0, x1, y1 = (int(value) for value in area.groups())
        die = ((x1 - x0) / unit, (y1 - y0) / unit)
    judge(die is not None, f"die of the layout {die}")

# =============================================================================
# Pin order
# =============================================================================
order = {}
pin_text = read(f"{view_dir}/{design}.pins")
if pin_text is not None:
    unreadable = []
    repeated = set()
    for number, line in enumerate(pin_text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            group, edge, layer, start, pitch = words[0], words[1], words[2], float(words[3]), float(words[4])
            if edge not in ("north", "south", "west", "east") or len(words) < 6:
                raise ValueError
            names = []
            for word in words[5:]:
                bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
                if bus:
                    names += bits(bus.group(1), int(bus.group(2)), int(bus.group(3)))
                elif re.fullmatch(r"\w+(\[\d+\])?", word):
                    names.append(word)
                else:
                    raise ValueError
        except (IndexError, ValueError):
            unreadable.append(number)
            continue
        for index, name in enumerate(names):
            if name in order:
                repeated.add(name)
            order[name] = (edge, layer, start + index * pitch)
    judge(not unreadable, f"pin order: {len(unreadable)} unreadable lines" + sample(unreadable))
    judge(not repeated, f"pin order: {len(repeated)} pins named twice" + sample(repeated))
    signal_ports = set(ports) - SUPPLIES
    differ = set(order) ^ signal_ports
    judge(bool(order) and not differ, f"pin order: {len(order)} pins, {len(differ)} differ from the netlist"
          + sample(differ))

# =============================================================================
# Abstract
# =============================================================================
abstract = read(f"{view_dir}/{design}.lef")
if abstract:
    size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % design, abstract, re.S)
    judge(size is not None and die is not None
          and abs(float(size.group(1)) - die[0]) < TOLERANCE and abs(float(size.group(2)) - die[1]) < TOLERANCE,
          f"abstract size {size.groups() if size else None} against the die {die}")
    shapes = {}
    directions = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", abstract, re.M | re.S):
        layer = None
        shapes[name] = []
        direction = re.search(r"^\s*DIRECTION (\w+)", block, re.M)
        directions[name] = direction.group(1).lower() if direction else None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[name].append((layer, *map(float, words[1:5])))
    pins = set(shapes) - SUPPLIES
    differ = pins ^ set(ports)
    judge(pins == set(ports), f"abstract: {len(pins)} signal pins, {len(differ)} differ from the netlist"
          + sample(differ))
    turned = {name for name in pins & set(ports) if directions[name] != ports[name]}
    judge(not turned, f"abstract: {len(turned)} signal pins in another direction than the netlist's" + sample(turned))
    judge(SUPPLIES <= set(shapes), f"abstract supply pins {sorted(SUPPLIES & set(shapes))}")
    for supply in sorted(SUPPLIES & set(shapes)):
        layers = {shape[0] for shape in shapes[supply]}
        judge(layers == {SUPPLY_LAYER}, f"abstract: {supply} on {sorted(layers)}, {SUPPLY_LAYER} only")

    # Each signal pin where the pin order puts it
    if die and order:
        width, height = die
        misplaced = []
        for name in sorted(pins & set(order)):
            edge, layer, position = order[name]
            found = None
            for shape_layer, x0, y0, x1, y1 in shapes[name]:
                sides = {"west": x0 < TOLERANCE, "east": abs(x1 - width) < TOLERANCE,
                         "south": y0 < TOLERANCE, "north": abs(y1 - height) < TOLERANCE}
                along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
                found = (shape_layer, [side for side, on in sides.items() if on], round(along, 3))
                if shape_layer == layer and sides[edge] and abs(along - position) <= TOLERANCE:
                    break
            else:
                misplaced.append(f"{name} at {found} for {edge} {layer} {position:.3f}")
        judge(not misplaced, f"abstract: {len(pins & set(order)) - len(misplaced)} signal pins at their edge, "
              f"layer and place in the pin order, {len(misplaced)} elsewhere" + sample(misplaced))

# =============================================================================
# GDS
# =============================================================================
# Records: a two-byte length, a type byte and a data-type byte. Structures
# are named by STRNAME, and SNAME names a referenced one.
STRNAME, SNAME, ENDLIB = 0x06, 0x12, 0x04
try:
    with open(f"{view_dir}/{design}.gds", "rb") as handle:
        stream = handle.read()
except OSError as error:
    judge(False, f"{view_dir}/{design}.gds: {error.strerror}")
    stream = None
if stream is not None:
    defined, referenced, offset, ended = [], set(), 0, False
    while offset + 4 <= len(stream):
        length, kind = struct.unpack_from(">HB", stream, offset)
        if length < 4:
            break
        if kind in (STRNAME, SNAME):
            name = stream[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            if kind == STRNAME:
                defined.append(name)
            else:
                referenced.add(name)
        elif kind == ENDLIB:
            ended = True
            break
        offset += length
    judge(ended, f"GDS: {len(stream)} bytes read to the end of the library")
    tops = set(defined) - referenced
    judge(tops == {design}, f"GDS: top cells {sorted(tops)[:5]}")
    missing = referenced - set(defined)
    judge(not missing, f"GDS: {len(defined)} cells, {len(missing)} referenced but not drawn" + sample(missing))

# =============================================================================
# Timing models
# =============================================================================
conditions = {}
for corner in CORNERS:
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
    differ = names ^ set(ports)
    judge(names == set(ports), f"{corner} model: {len(names)} pins, {len(differ)} differ from the netlist"
          + sample(differ))
    judge(set(clocks) <= names, f"{corner} model: clock pins {clocks}")
    judge(not without_arc, f"{corner} model: {len(without_arc)} pins without a timing arc" + sample(without_arc))

    # The corner's name and operating point, those of the kit's cells
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", model, re.M)
    judge(library is not None and library.group(1) == f"{design}_{corner}",
          f"{corner} model: library {library.group(1) if library else None}")
    point = tuple(re.search(r"^\s*%s\s*:\s*(-?[\d.]+)" % key, model, re.M) for key in ("nom_voltage", "nom_temperature"))
    point = tuple(float(value.group(1)) if value else None for value in point)
    kit = os.environ.get(f"STDCELL_{corner.upper()}_LIB", "")
    kit_point = None
    if kit and os.path.isfile(kit):
        with open(kit) as handle:
            head = handle.read(20000)
        kit_point = tuple(float(value.group(1)) if value else None for value in (
            re.search(r"^\s*%s\s*:\s*(-?[\d.]+)" % key, head, re.M) for key in ("nom_voltage", "nom_temperature")))
    judge(None not in point and point == kit_point,
          f"{corner} model: {point[0]} V, {point[1]} C against the kit's {corner} cells {kit_point}"
          + ("" if kit else f" (STDCELL_{corner.upper()}_LIB not set)"))
    conditions[corner] = point
judge(len(set(conditions.values())) == len(CORNERS),
      f"timing models: {len(set(conditions.values()))} distinct operating points for {len(CORNERS)} corners")

# =============================================================================
# Parasitics
# =============================================================================
for corner in CORNERS:
    path = f"{view_dir}/{design}.{corner}.spef"
    try:
        with open(path, "rb") as handle:
            head = handle.read(4096).decode("ascii", "replace")
            handle.seek(max(0, os.path.getsize(path) - 4096))
            tail = handle.read().decode("ascii", "replace").split()
    except OSError as error:
        judge(False, f"{path}: {error.strerror}")
        continue
    named = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    judge(named is not None and named.group(1) == design and tail[-1:] == ["*END"],
          f"{corner} parasitics: design {named.group(1) if named else None}, "
          + ("complete" if tail[-1:] == ["*END"] else "cut short"))

# =============================================================================
# Hand-off constraints
# =============================================================================
# Each mode's file stands alone and gives every exception its reason on the
# line above. The timing tool then reads it on the netlist view, and every
# query must match, every port be constrained and no endpoint be left open.
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
libraries = kit_files("STDCELL_SLOW_LIB") + kit_files("MACRO_SLOW_LIBS")
# A grade's configuration names its own functional constraints; the test
# modes are the same at every grade.
grade = config.get("name", design)
for mode in modes:
    path = f"{view_dir}/{design}.{mode}.sdc"
    if grade != design and mode == "func":
        path = f"{view_dir}/{grade}.{mode}.sdc"
    text = read(path)
    if text is None:
        continue
    lines = text.splitlines()
    commands = [(number, line) for number, line in enumerate(lines, 1)
                if line.strip() and not line.lstrip().startswith("#")]
    outside = [number for number, line in commands if re.search(r"\b(source|exec|open)\b|/opt/", line)]
    judge(not outside, f"{mode} constraints: {len(outside)} lines that reach outside the file" + sample(outside))
    bare = [number for number, line in commands if line.split()[0] in EXCEPTIONS
            and not (number > 1 and lines[number - 2].lstrip().startswith("#"))]
    exceptions = sum(1 for number, line in commands if line.split()[0] in EXCEPTIONS)
    judge(exceptions > 0 and not bare, f"{mode} constraints: {exceptions} exceptions, {len(bare)} without a reason"
          + sample(bare))
    cases = MODE_CASES.get(mode)
    judge(cases is not None and mode in RESET_TIMING, f"{mode} constraints: test controls and reset timing of the mode known")

    environment = dict(os.environ, DESIGN_TOP=design, HANDOFF_MODE=mode, HANDOFF_SDC=path,
                       HANDOFF_NETLIST=f"{view_dir}/{design}.v", HANDOFF_LIBS=" ".join(libraries),
                       HANDOFF_RESETS=" ".join(resets), HANDOFF_RESET_TIMING=RESET_TIMING.get(mode, ""),
                       HANDOFF_CLOCKS=" ".join(clocks),
                       HANDOFF_CASES=" ".join(f"{port} {value}" for port, value in (cases or {}).items()))
    command = os.environ.get("STA", "sta").split() + ["-no_init", "-no_splash", "-exit",
                                                      os.path.join(script_dir, "check_handoff_sdc.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        judge(False, f"{mode} constraints: the timing tool did not run ({error})")
        continue
    verdicts = [line for line in output.splitlines() if line.startswith(("pass  ", "FAIL  "))]
    for line in verdicts:
        judge(line.startswith("pass"), line[6:])
    finished = any(line.startswith(f"constraints {mode}: read") for line in output.splitlines())
    if not finished or run.returncode != 0 and not any(line.startswith("FAIL") for line in verdicts):
        judge(False, f"{mode} constraints: the timing tool stopped, exit {run.returncode}: "
              + " | ".join(output.strip().splitlines()[-3:]))

print("views: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
