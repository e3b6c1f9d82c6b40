#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_def_nets.py : which nets a metal-only change touched
# -----------------------------------------------------------------------------
# usage: compare_def_nets.py BASE_DEF FINAL_DEF NET_LIST
#
# Compares the NETS sections of two DEF files net by net: pins, wiring and
# attributes. Every net that differs, or that is in one file only, must be
# in NET_LIST (one name a line), and every net of NET_LIST must differ. The
# COMPONENTS, PINS and SPECIALNETS sections must be equal. Prints one line a
# changed net with the layers of its wiring before and after, then PASS or
# FAIL.
import re
import sys


def fail(message):
    print(f"FAIL def-nets: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def nets(body):
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(2)
    return entries


def layers(wiring):
    return sorted(set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", wiring)))


def main():
    if len(sys.argv) != 4:
        fail("usage: compare_def_nets.py BASE_DEF FINAL_DEF NET_LIST")
    base_path, final_path, list_path = sys.argv[1:]
    base_text = open(base_path).read()
    final_text = open(final_path).read()
    listed = {line.strip() for line in open(list_path) if line.strip()}
    if not listed:
        fail(f"{list_path} names no net")

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(base_text, name, base_path) != section(final_text, name, final_path):
            fail(f"the {name} sections differ")

    base = nets(section(base_text, "NETS", base_path))
    final = nets(section(final_text, "NETS", final_path))
    if not base or not final:
        fail("a NETS section holds no net")
    changed = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    for name in changed:
        before = "absent" if name not in base else " ".join(layers(base[name])) or "unrouted"
        after = "absent" if name not in final else " ".join(layers(final[name])) or "unrouted"
        print(f"changed {name}: {before} -> {after}")

    unlisted = [name for name in changed if name not in listed]
    unchanged = sorted(name for name in listed if name not in changed)
    print(f"def-nets: {len(base)} nets before, {len(final)} after, {len(changed)} changed, "
          f"{len(listed)} listed")
    if unlisted:
        fail(f"{len(unlisted)} changed nets not in {list_path}: {' '.join(unlisted[:10])}")
    if unchanged:
        fail(f"{len(unchanged)} listed nets unchanged: {' '.join(unchanged[:10])}")
    print("PASS def-nets: only the listed nets changed; components, pins and supply nets equal")


if __name__ == "__main__":
    main()
