#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : power of the sign-off workload by kind, unit and group
# -----------------------------------------------------------------------------
# Reads the instance table of the sign-off power check (one row an instance:
# name, cell, internal, switching, leakage and total power in watts) and
# prints three tables: by kind of cell, by unit, and by register group with
# the share of cycles in which the group loads, from the enable count of the
# bench's workload run (tests/power/mdu_enable_duty.sv).
#
#   power_breakdown.py INSTANCES.tsv [DUTY.log] [--base BASE.tsv]
#
# With --base, each table also gives the base layout's figure and the
# difference, so a release is traced against the one before it.
#
# Every row must be read and every flip-flop must fall into a group; any
# other outcome is an error, so that no power goes unaccounted.
import csv
import re
import sys
from collections import defaultdict

KINDS = [
    ("bank", r"^RM_IHPSG13_"),
    ("clock gate", r"^sg13g2_slgcp_"),
    ("flip-flop", r"^sg13g2_s?df"),
    ("fill, tap, tie, antenna", r"^sg13g2_(fill|decap|tiehi|tielo|antennanp)"),
]
# Clock-tree buffers are told by name: the tree builder's, the trunk's and
# the bank clock twins.
CLOCK_NAME = r"^(clkbuf_|clkload|core_clk_trunk_|clkbuf_bank_)"
BUFFER_CELL = r"^sg13g2_(buf|dlygate|dlyb)"

# Register groups: (group, pattern on the register's name, enable of the
# duty table or None). The first match wins.
GROUPS = [
    ("collar port enables", r"\.u_collar\.bist_enable", None),
    ("collar reset registers", r"\.u_collar\.(access|bist_reading|compare|mbist_fail)(\$|$)", None),
    ("collar data registers", r"\.u_collar\.", None),
    ("memory test controller", r"^u_mbist\.", None),
    ("memory test crossing", r"^u_mbist_cdc\.", None),
    ("memory test AHB registers", r"^u_ahb_slave\.mbist_", None),
    ("engine row registers", r"^u_sad_array\.g_engine\[\d+\]\.u_engine\.(operand|waiting)", None),
    ("engine adder tree", r"^u_sad_array\.g_engine\[\d+\]\.u_engine\.(pair_sum|row_sum)", None),
    ("engine accumulators", r"^u_sad_array\.g_engine\[\d+\]\.u_engine\.(sum|g_sum)", "engine_sum_0"),
    ("engine result chain", r"^u_sad_array\.g_engine\[\d+\]\.u_engine\.(chain_out|lower_slot)", "engine_chain"),
    ("engine control", r"^u_sad_array\.g_engine\[\d+\]\.u_engine\.", None),
    ("array tag and candidate", r"^u_sad_array\.(tag_|cand_)", "mv_cost_distance"),
    ("array unload control", r"^u_sad_array\.", None),
    ("broadcast", r"^u_broadcast\.", None),
    ("predictor bank read register", r"^u_predictor\.u_neighbor_bank\.", "neighbor_bank_read"),
    ("predictor", r"^u_predictor\.", "predictor_any_stage"),
    ("decision started queue", r"^u_decision\.(started|g_started)", "decision_started"),
    ("decision descriptor queue", r"^u_decision\.(queue\[|g_queue)", "decision_queue"),
    ("decision output registers", r"^u_decision\.g_output\\?\[", "decision_output"),
    ("decision control", r"^u_decision\.", None),
    ("vector cost pipeline", r"^u_mv_cost\.(distance|bits|term)_(?!valid)", "mv_cost_distance"),
    ("vector cost control", r"^u_mv_cost\.", None),
    ("best registers", r"^u_cost_select\.best_", "mv_cost_term"),
    ("cost select control", r"^u_cost_select\.", None),
    ("current bank read register", r"^u_cur_buffer\.u_bank\.", "cur_bank_read"),
    ("current row registers", r"^u_cur_buffer\.(next_half0|row_half0|row_half1)", "cur_buffer_step_0"),
    ("current word", r"^u_cur_buffer\.", None),
    ("reference bank read registers", r"^u_ref_store\.u_bank_\w+\.", "ref_bank_read_0"),
    ("reference words", r"^u_ref_store\.", None),
    ("reference loader", r"^u_ref_loader\.", None),
    ("search controller", r"^u_search_ctrl\.", None),
    ("AHB slave", r"^u_ahb_slave\.", None),
    ("configuration crossing", r"^u_config_cdc\.", None),
    ("reset synchronizers", r"^u_(core|fabric)_reset_sync\.", None),
    ("spare flip-flops", r"^spare_", None),
]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def kind_of(name, cell):
    for kind, pattern in KINDS:
        if re.search(pattern, cell):
            return kind
    if re.search(CLOCK_NAME, name):
        return "clock buffer"
    if re.search(BUFFER_CELL, cell):
        return "buffer and delay"
    return "logic"


def read_duty(path):
    duty = {}
    with open(path) as log:
        for line in log:
            if line.startswith("DUTY "):
                fields = line.split()
                if len(fields) != 5 or not fields[4].endswith("%"):
                    fail(f"unparsed line in {path}: {line.strip()}")
                duty[fields[1]] = float(fields[4][:-1]) / 100.0
    if "core_clk_cycles" not in duty:
        fail(f"no enable counts in {path}")
    return duty


def tally(path):
    kinds = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    reader = csv.DictReader(table, delimiter="\t")
    if reader.fieldnames is None or "total_w" not in reader.fieldnames:
        fail(f"{path} has no total_w column")
    for row in reader:
        name, cell = row["instance"], row["cell"]
        try:
            power = float(row["total_w"]) * 1e3
        except (TypeError, ValueError):
            fail(f"unparsed row: {row}")
        rows += 1
        total += power
        kind = kind_of(name, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += power
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit][0] += 1
        units[unit][1] += power
        if kind == "flip-flop":
            units[unit][2] += 1
            units[unit][3] += power
            for group, pattern, _ in GROUPS:
                if re.search(pattern, name):
                    groups[group][0] += 1
                    groups[group][1] += power
                    break
            else:
                fail(f"flip-flop in no group: {name}")
    if rows == 0:
        fail(f"empty table {path}")
    return {"kinds": kinds, "units": units, "groups": groups, "total": total, "rows": rows}


def against(value, base, key, column):
    # Base figure and difference, or nothing without a base
    if base is None:
        return ""
    old = base[key][column] if key in base else type(value)(0)
    if isinstance(value, int):
        return f" {old:7d} {value - old:+7d}"
    return f" {old:8.2f} {value - old:+8.2f}"


def main():
    arguments = sys.argv[1:]
    base_path = None
    if "--base" in arguments:
        at = arguments.index("--base")
        if at + 1 >= len(arguments):
            fail("--base needs a table")
        base_path = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) not in (1, 2):
        fail("usage: power_breakdown.py INSTANCES.tsv [DUTY.log] [--base BASE.tsv]")
    duty = read_duty(arguments[1]) if len(arguments) == 2 else {}
    now = tally(arguments[0])
    base = tally(base_path) if base_path else None
    kinds, units, groups, total = now["kinds"], now["units"], now["groups"], now["total"]
    pick = (lambda name: base[name]) if base else (lambda name: None)

    print(f"total {total:.2f} mW over {now['rows']} instances")
    if base:
        print(f"base  {base['total']:.2f} mW over {base['rows']} instances, difference {total - base['total']:+.2f} mW")
    heading = f" {'base':>8s} {'change':>8s}" if base else ""
    print()
    cells_heading = f" {'base':>7s} {'change':>7s}" if base else ""
    print(f"{'kind':26s} {'cells':>7s} {'mW':>8s} {'share':>7s}{cells_heading}{heading}")
    names = set(kinds) | (set(base["kinds"]) if base else set())
    for kind in sorted(names, key=lambda name: -kinds[name][1] if name in kinds else 0):
        count, power = kinds[kind] if kind in kinds else (0, 0.0)
        print(f"{kind:26s} {count:7d} {power:8.2f} {100 * power / total:6.1f}%"
              f"{against(count, pick('kinds'), kind, 0)}{against(power, pick('kinds'), kind, 1)}")
    print()
    print(f"{'unit':26s} {'cells':>7s} {'mW':>8s} {'flops':>6s} {'flop mW':>8s}{heading}")
    names = set(units) | (set(base["units"]) if base else set())
    for unit in sorted(names, key=lambda name: -units[name][1] if name in units else 0):
        count, power, flops, flop_power = units[unit] if unit in units else (0, 0.0, 0, 0.0)
        print(f"{unit:26s} {count:7d} {power:8.2f} {flops:6d} {flop_power:8.2f}"
              f"{against(power, pick('units'), unit, 1)}")
    print()
    print(f"{'register group':30s} {'flops':>6s} {'mW':>7s} {'uW/flop':>8s} {'loads':>7s}{heading}")
    for group, _, enable in GROUPS:
        if group not in groups and not (base and group in base["groups"]):
            continue
        count, power = groups[group] if group in groups else (0, 0.0)
        share = ""
        if enable is not None and duty:
            if enable not in duty:
                fail(f"no count for enable {enable}")
            share = f"{100 * duty[enable]:6.2f}%"
        per_flop = 1e3 * power / count if count else 0.0
        print(f"{group:30s} {count:6d} {power:7.2f} {per_flop:8.2f} {share:>7s}"
              f"{against(power, pick('groups'), group, 1)}")


if __name__ == "__main__":
    main()
