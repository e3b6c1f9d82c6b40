#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_cells.py : repair changes, delay cells and register clocks of a layout
# -----------------------------------------------------------------------------
#   layout_cells.py BEFORE.def AFTER.def INSTANCES.tsv
#
# BEFORE is the routed stage ahead of the routed repair (6_route.def), AFTER
# the final DEF, INSTANCES the sign-off power table of the final layout.
# Any instance, net or register that can't be placed in a table is an error.
import csv
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}
PHYSICAL = r"^sg13g2_(fill|decap|antennanp)"
DELAY = r"^sg13g2_(dlygate|dlyb)"
BUFFER = r"^sg13g2_buf_"
INVERTER = r"^sg13g2_inv_"
FLOP = r"^sg13g2_s?df"
GATE = r"^sg13g2_slgcp_"
MACRO = r"^RM_IHPSG13_"
CLOCK_PORTS = ("core_clk", "fabric_clk")
CLOCK_NAME = r"^(clkbuf_|clkload|core_clk_trunk_|clkbuf_bank_)"


def fail(message):
    print(f"FAIL layout_cells: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    nets = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    net = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            net = None
            continue
        if section == "components":
            fields = line.split()
            if fields and fields[0] == "-":
                cells[clean(fields[1])] = fields[2]
        elif section == "nets":
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-":
                net = clean(fields[1])
                nets[net] = []
                text = " ".join(fields[2:])
            elif net is None:
                continue
            else:
                text = line.strip()
            connection = text.split("+")[0].split(";")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection):
                nets[net].append((clean(instance), pin))
            if "+" in text or ";" in text:
                net = None
    if not cells:
        fail(f"no components in {path}")
    if not nets:
        fail(f"no nets in {path}")
    return cells, nets


def read_power(path):
    power = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    reader = csv.DictReader(table, delimiter="\t")
    if reader.fieldnames is None or "total_w" not in reader.fieldnames:
        fail(f"{path} has no total_w column")
    for row in reader:
        try:
            power[row["instance"]] = float(row["total_w"]) * 1e3
        except (TypeError, ValueError):
            fail(f"unparsed row in {path}: {row}")
    if not power:
        fail(f"{path} is empty")
    return power


def drive(cell):
    found = re.search(r"_(\d+)$", cell)
    return int(found.group(1)) if found else 0


def kind(cell):
    for name, pattern in (("delay cell", DELAY), ("buffer", BUFFER), ("inverter", INVERTER),
                          ("flip-flop", FLOP), ("clock gate", GATE), ("bank", MACRO),
                          ("fill, antenna", PHYSICAL)):
        if re.search(pattern, cell):
            return name
    return "logic"


def connectivity(cells, nets):
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in cells:
                fail(f"net {net} reaches {instance}, which is not a component")
            net_of[(instance, pin)] = net
            if pin in OUTPUT_PINS or (re.search(MACRO, cells[instance]) and pin.startswith("A_DOUT")):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return driver, loads, net_of


def load_class(start, cells, loads, net_of):
    # Follows buffers and delay cells forward to the pins they serve
    found = set()
    queue = [start]
    seen = set()
    while queue:
        instance = queue.pop()
        if instance in seen:
            continue
        seen.add(instance)
        net = net_of.get((instance, "X"))
        if net is None:
            continue
        for load, pin in loads.get(net, []):
            if load == "PIN":
                found.add("ports")
                continue
            cell = cells[load]
            if re.search(DELAY, cell) or re.search(BUFFER, cell):
                queue.append(load)
            elif pin in ("CLK", "A_CLK", "A_BIST_CLK"):
                found.add("clock pins")
            elif re.search(MACRO, cell):
                if pin.startswith("A_BIST_DIN"):
                    found.add("BIST data pins")
                elif pin.startswith("A_BIST"):
                    found.add("BIST control pins")
                else:
                    found.add("bank functional pins")
            elif re.search(FLOP, cell):
                found.add("scan data inputs" if pin == "SCD" else "register inputs")
            else:
                found.add("logic")
    for name in ("clock pins", "BIST data pins", "BIST control pins", "bank functional pins", "scan data inputs",
                 "register inputs", "ports", "logic"):
        if name in found:
            return name
    return "no load"


def clock_source(instance, cells, driver, net_of):
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        source, pin = driver[net]
        if source == "PIN":
            return f"free {pin}"
        cell = cells[source]
        if pin in ("L_HI", "L_LO"):
            return "tied"
        if re.search(GATE, cell):
            return "gated"
        if re.search(BUFFER, cell) or re.search(INVERTER, cell):
            net = net_of.get((source, "A"))
            continue
        return None
    return None


def group(name):
    if ".u_collar." in name:
        return "memory test collars"
    head = name.split(".")[0] if "." in name else "(top)"
    if head == "u_mbist":
        return "memory test controller"
    if head == "u_mbist_cdc":
        return "memory test crossing"
    return head


def served_units(cells, loads, net_of):
    # Units of the registers, banks and ports that each cell's output reaches
    # through logic and clock gates, memoised over the combinational graph
    reach = {}
    outputs = defaultdict(list)
    for (instance, pin), net in net_of.items():
        if pin in OUTPUT_PINS:
            outputs[instance].append(net)

    def visit(start):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in reach:
                continue
            nexts = [load for net in outputs[instance] for load, _ in loads.get(net, [])
                     if load != "PIN" and not re.search(FLOP + "|" + MACRO, cells[load])]
            if not expanded:
                stack.append((instance, True))
                stack.extend((load, False) for load in nexts if load not in reach)
                continue
            units = set()
            for net in outputs[instance]:
                for load, _ in loads.get(net, []):
                    if load == "PIN":
                        units.add("ports")
                    elif re.search(FLOP + "|" + MACRO, cells[load]):
                        units.add(group(load))
                    else:
                        units |= reach.get(load, set())
            reach[instance] = frozenset(units)

    for instance in cells:
        if instance not in reach:
            visit(instance)
    return reach, outputs


def clock_sinks(instance, cells, loads, outputs, memo):
    # Registers and banks under one cell of a clock tree, by unit; the tree
    # has no reconvergence, so the counts are exact
    if instance in memo:
        return memo[instance]
    sinks = defaultdict(int)
    for net in outputs[instance]:
        for load, _ in loads.get(net, []):
            if load == "PIN":
                continue
            if re.search(FLOP + "|" + MACRO, cells[load]):
                sinks[group(load)] += 1
            else:
                for unit, count in clock_sinks(load, cells, loads, outputs, memo).items():
                    sinks[unit] += count
    memo[instance] = sinks
    return sinks


def origin(name, cell):
    # The layout tool names the cells that its repairs insert by the repair
    if re.search(FLOP + "|" + MACRO, cell):
        return "registers and banks"
    if re.search(CLOCK_NAME, name) or re.search(GATE, cell):
        return "clock tree and gates"
    found = re.match(r"^(rebuffer|fanout|load_slew|max_cap|hold|remap|split|clone)", name)
    if found:
        return f"repair: {found.group(1)}"
    if re.match(r"^(input|output)\d|^(input|output)_", name):
        return "port buffers"
    return "synthesis and spares"


def main():
    if len(sys.argv) != 4:
        fail("usage: layout_cells.py BEFORE.def AFTER.def INSTANCES.tsv")
    before, _ = read_def(sys.argv[1])
    after, nets = read_def(sys.argv[2])
    power = read_power(sys.argv[3])

    missing = [name for name, cell in after.items() if not re.search(PHYSICAL, cell) and name not in power]
    if missing:
        fail(f"{len(missing)} instances of the final DEF not in the power table, such as {missing[0]}")

    # Changes of the routed repair
    changes = defaultdict(lambda: [0, 0.0])
    for name, cell in after.items():
        if re.search(PHYSICAL, cell):
            continue
        if name not in before:
            changes[f"inserted {kind(cell)}"][0] += 1
            changes[f"inserted {kind(cell)}"][1] += power[name]
        elif before[name] != cell:
            change = "upsized" if drive(cell) > drive(before[name]) else "downsized"
            if kind(cell) != kind(before[name]):
                change = "swapped"
            changes[f"{change} {kind(cell)}"][0] += 1
            changes[f"{change} {kind(cell)}"][1] += power[name]
    removed = [name for name, cell in before.items() if name not in after and not re.search(PHYSICAL, cell)]
    print(f"changes: {len(before)} components before, {len(after)} after, {len(removed)} removed")
    print(f"{'change':28s} {'cells':>6s} {'mW':>8s}")
    for change, (count, total) in sorted(changes.items()):
        print(f"{change:28s} {count:6d} {total:8.3f}")
    print()

    # Cells by origin
    origins = defaultdict(lambda: [0, 0.0])
    for name, cell in after.items():
        if re.search(PHYSICAL, cell) or re.search(r"^sg13g2_tie", cell):
            continue
        origins[origin(name, cell)][0] += 1
        origins[origin(name, cell)][1] += power[name]
    print("cells of the final layout by origin")
    print(f"{'origin':28s} {'cells':>6s} {'mW':>8s}")
    for name, (count, total) in sorted(origins.items(), key=lambda item: -item[1][1]):
        print(f"{name:28s} {count:6d} {total:8.3f}")
    print()

    # Buffers and delay cells by what they serve
    driver, loads, net_of = connectivity(after, nets)
    served = defaultdict(lambda: [0, 0, 0.0, 0, 0, 0.0])
    for name, cell in after.items():
        is_delay = bool(re.search(DELAY, cell))
        if not is_delay and not re.search(BUFFER, cell):
            continue
        place = load_class(name, after, loads, net_of)
        offset = 0 if is_delay else 3
        served[place][offset] += 1
        served[place][offset + 1] += name not in before
        served[place][offset + 2] += power[name]
    print("buffers and delay cells of the final layout by the pins they lead to")
    print(f"{'load':22s} {'delay':>6s} {'repair':>7s} {'mW':>7s} {'buffer':>7s} {'repair':>7s} {'mW':>7s}")
    for place, row in sorted(served.items(), key=lambda item: -item[1][0]):
        print(f"{place:22s} {row[0]:6d} {row[1]:7d} {row[2]:7.3f} {row[3]:7d} {row[4]:7d} {row[5]:7.3f}")
    print()

    # Registers by clock source
    clocks = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, cell in after.items():
        if not re.search(FLOP, cell):
            continue
        source = clock_source(name, after, driver, net_of)
        if source is None:
            fail(f"no clock source found for {name}")
        clocks[group(name)][source][0] += 1
        clocks[group(name)][source][1] += power[name]
    sources = ["free core_clk", "free fabric_clk", "gated", "tied"]
    # Power by the unit served: a clock cell's power is shared by the units
    # in proportion to the registers under it, any other cell's equally by
    # the units that its output reaches
    sys.setrecursionlimit(10000)
    reach, outputs = served_units(after, loads, net_of)
    memo = {}
    columns = ["flip-flops", "clock", "logic", "buffer, delay", "bank"]
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, cell in after.items():
        if re.search(PHYSICAL, cell) or re.search(r"^sg13g2_tie", cell):
            continue
        if re.search(FLOP + "|" + MACRO, cell):
            by_unit[group(name)]["flip-flops" if re.search(FLOP, cell) else "bank"] += power[name]
            continue
        if re.search(CLOCK_NAME, name) or re.search(GATE, cell):
            sinks = clock_sinks(name, after, loads, outputs, memo)
            if not sinks:
                fail(f"clock cell {name} reaches no register")
            for unit, count in sinks.items():
                by_unit[unit]["clock"] += power[name] * count / sum(sinks.values())
            continue
        column = "buffer, delay" if re.search(BUFFER + "|" + DELAY, cell) else "logic"
        units = reach[name] or {"no load"}
        for unit in units:
            by_unit[unit][column] += power[name] / len(units)
    print("power by the unit served (mW)")
    print(f"{'unit':28s}" + "".join(f" {column:>13s}" for column in columns) + f" {'all':>9s}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        row = by_unit[unit]
        print(f"{unit:28s}" + "".join(f" {row[column]:13.3f}" for column in columns)
              + f" {sum(row.values()):9.3f}")
    grand = {column: sum(by_unit[unit][column] for unit in by_unit) for column in columns}
    print(f"{'all':28s}" + "".join(f" {grand[column]:13.3f}" for column in columns)
          + f" {sum(grand.values()):9.3f}")
    print()

    print("flip-flops by clock source (count, mW)")
    print(f"{'unit':28s}" + "".join(f" {source:>20s}" for source in sources))
    for unit in sorted(clocks):
        cells_of = clocks[unit]
        print(f"{unit:28s}" + "".join(f" {cells_of[s][0]:8d} {cells_of[s][1]:11.3f}" for s in sources))
    total = {s: [sum(clocks[u][s][0] for u in clocks), sum(clocks[u][s][1] for u in clocks)] for s in sources}
    print(f"{'all':28s}" + "".join(f" {total[s][0]:8d} {total[s][1]:11.3f}" for s in sources))


if __name__ == "__main__":
    main()
