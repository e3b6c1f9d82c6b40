#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice.py : routed nets of the scratch session into the patched DEF
# -----------------------------------------------------------------------------
"""Usage: splice.py PATCHED.def SCRATCH.def NETS_ROUTE NETS_TAP OUT.def

A net laid anew takes its wiring from the scratch DEF. A tapped net keeps
its own wiring and gets the scratch wiring of its branch as further paths.
Every other line of the patched DEF is copied as it is.
"""

import re
import sys


def net_entries(lines):
    """Line ranges of the entries of the NETS section, by net name."""
    entries = {}
    start = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;$", line):
            start = number
            break
    if start is None:
        raise SystemExit("splice: no NETS section")
    number = start + 1
    while not lines[number].startswith("END NETS"):
        match = re.match(r"^\s*- (\S+) ", lines[number] + " ")
        if not match:
            raise SystemExit(f"splice: unreadable line {number + 1}: {lines[number][:80]}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        entries[match.group(1)] = (first, number)
        number += 1
    return entries


def routing(text, name):
    """The wiring of an entry, from its first ROUTED to the closing semicolon."""
    position = text.find("+ ROUTED ")
    if position < 0:
        raise SystemExit(f"splice: net {name} has no wiring in the scratch DEF")
    wiring = text[position:].rstrip()
    if not wiring.endswith(";"):
        raise SystemExit(f"splice: net {name} ends without a semicolon")
    wiring = wiring[:-1].rstrip()
    if re.search(r"\+ (?!ROUTED)[A-Z]+", wiring):
        raise SystemExit(f"splice: net {name} has properties after its wiring")
    return wiring


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PATH = re.compile(r"^(?:NEW|\+ ROUTED)\s+(\S+)\s+(\(\s*\S+\s+\S+\s*\))\s*(\(\s*\S+\s+\S+\s*\))\s*$")


def segments(wiring):
    """Two-point paths of a wiring as (layer, axis, position, low, high)."""
    found = []
    for item in re.split(r"\s+(?=NEW\s)", wiring.strip()):
        match = PATH.match(item.strip())
        if not match:
            continue
        layer = match.group(1)
        x1, y1 = POINT.match(match.group(2)).groups()
        x2, y2 = POINT.match(match.group(3)).groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if y1 == y2:
            found.append((layer, "h", y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            found.append((layer, "v", x1, min(y1, y2), max(y1, y2)))
    return found


def trim_branch(held, branch):
    """The branch without the parts that run along the held wiring.

    The router may lay the branch over the held wire that carries its pin,
    which doubles the metal there. Each such two-point path keeps only what
    lies outside the held wires on its layer and line."""
    kept = []
    trimmed = 0
    held_segments = segments(held)
    for item in re.split(r"\s+(?=NEW\s)", branch.strip()):
        match = PATH.match(item.strip())
        pieces = None
        if match:
            layer, axis, position, low, high = segments(item)[0] if segments(item) else (None,) * 5
            if layer is not None:
                pieces = [(low, high)]
                for other in held_segments:
                    if other[:3] != (layer, axis, position):
                        continue
                    cut = []
                    for start, end in pieces:
                        if other[4] <= start or other[3] >= end:
                            cut.append((start, end))
                            continue
                        if start < other[3]:
                            cut.append((start, other[3]))
                        if end > other[4]:
                            cut.append((other[4], end))
                    pieces = cut
        if pieces is None or pieces == [(low, high)]:
            kept.append(item.strip())
            continue
        trimmed += 1
        for start, end in pieces:
            if axis == "h":
                kept.append(f"NEW {layer} ( {start} {position} ) ( {end} * )")
            else:
                kept.append(f"NEW {layer} ( {position} {start} ) ( * {end} )")
    return "\n      ".join(kept), trimmed


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    patched_path, scratch_path, route_path, tap_path, out_path = sys.argv[1:]
    with open(patched_path) as handle:
        patched = handle.read().split("\n")
    with open(scratch_path) as handle:
        scratch = handle.read().split("\n")
    route_nets = read_names(route_path)
    tap_nets = read_names(tap_path)
    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)

    replaced = {}
    for name in route_nets + tap_nets:
        if name not in patched_entries or name not in scratch_entries:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        first, last = patched_entries[name]
        entry = "\n".join(patched[first:last + 1]).rstrip()
        source_first, source_last = scratch_entries[name]
        wiring = routing("\n".join(scratch[source_first:source_last + 1]), name)
        if name in route_nets:
            if "+ ROUTED " in entry:
                raise SystemExit(f"splice: net {name} to be laid anew still has wiring")
            entry = entry[:-1].rstrip() + "\n      " + wiring + " ;"
        else:
            if "+ ROUTED " not in entry:
                raise SystemExit(f"splice: tapped net {name} has no wiring of its own")
            held = entry[entry.find("+ ROUTED "):]
            branch, trimmed = trim_branch(held, "NEW " + wiring[len("+ ROUTED "):])
            if trimmed:
                print(f"splice: {name}: {trimmed} paths of the branch cut back to the held wiring")
            entry = entry[:-1].rstrip() + "\n      " + branch + " ;"
        replaced[first] = (last, entry)

    out = []
    number = 0
    while number < len(patched):
        if number in replaced:
            last, entry = replaced[number]
            out.append(entry)
            number = last + 1
        else:
            out.append(patched[number])
            number += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(route_nets)} nets laid anew, {len(tap_nets)} tapped nets with a branch")


if __name__ == "__main__":
    main()
