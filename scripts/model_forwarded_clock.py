#!/usr/bin/env python3
# =============================================================================
# model_forwarded_clock.py : forwarded clock arc of a timing model
# =============================================================================
"""usage: model_forwarded_clock.py INPUT.lib OUTPUT.lib PIN MASTER_PORT

write_timing_model relates a generated clock on an output port to itself,
with one arc on each edge. The rising-edge arc's rise and the falling-edge
arc's fall are the insertion delay from the master clock's port, so they
become one positive-unate arc from that port.
"""

import re
import sys


def fail(message):
    sys.exit(f"model_forwarded_clock: {message}")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def groups(text, name):
    found = []
    for match in re.finditer(rf"^(\s*){name}\([^)]*\)\s*\{{", text, re.M):
        found.append((match.start(), group_end(text, match.start()), match.group(1)))
    return found


def table(arc, name):
    tables = groups(arc, name)
    if len(tables) != 1:
        fail(f"{len(tables)} {name} tables in one arc")
    start, end, _ = tables[0]
    return arc[start:end]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, pin, master = sys.argv[1:]
    text = open(source).read()

    pins = [entry for entry in groups(text, "pin") if text[entry[0]:entry[1]].split("\n")[0].strip() == f'pin("{pin}") {{']
    if len(pins) != 1:
        fail(f"{len(pins)} pins named {pin} in {source}")
    start, end, indent = pins[0]
    body = text[start:end]

    arcs = {}
    for arc_start, arc_end, _ in groups(body, "timing"):
        arc = body[arc_start:arc_end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not related or not kind:
            fail(f"an arc of {pin} has no related pin or type")
        if related.group(1) != pin or kind.group(1) in arcs:
            fail(f"unexpected arc of {pin}: {kind.group(1)} from {related.group(1)}")
        arcs[kind.group(1)] = arc
    if set(arcs) != {"rising_edge", "falling_edge"}:
        fail(f"{pin} has the arcs {sorted(arcs)}, expected rising_edge and falling_edge")

    inner = indent + "  "
    head = body[:body.index("timing()")].rstrip() + "\n"
    parts = [
        table(arcs["rising_edge"], "cell_rise"),
        table(arcs["rising_edge"], "rise_transition"),
        table(arcs["falling_edge"], "cell_fall"),
        table(arcs["falling_edge"], "fall_transition"),
    ]
    arc = (f"{inner}timing() {{\n"
           f'{inner}  related_pin : "{master}";\n'
           f"{inner}  timing_sense : positive_unate;\n"
           f"{inner}  timing_type : combinational;\n"
           + "\n".join(parts) + f"\n{inner}}}\n")
    with open(target, "w") as out:
        out.write(text[:start] + head + arc + indent + "}" + text[end:])
    print(f"model_forwarded_clock: {pin} timed from {master} in {target}")


if __name__ == "__main__":
    main()
